Microcode assembler and rule sets
=================================

The classification program is written in a horizontal assembly language, one
microinstruction to a line, and assembled by ``tools/kasm/kasm.py`` into the
control store image. Each line names the parts of the 144-bit word it uses
(extract, ALU, condition, next address and side operation), and every part you
leave out is zero. The assembler checks each word against the engine
specification, walks every control-flow path from address 0, and refuses a
program whose locked section or instruction count breaks the engine's limits.
Rule sets are written in a small text format and compiled by
``tools/rules/rules.py`` into the rule table and SRAM images. The simulator
``tools/kasm/isasim.py`` runs the assembled program on frames.

The tools need Python 3.11 and its standard library only.

Building and testing
--------------------

All targets are in ``mk/kasm.mk`` and write to ``build/kasm/``, or to the
``kasm`` folder of ``BUILD`` when you set it.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``program``
     - ``program.hex`` (1,024 lines of 36 hex digits, bit 143 first, unused
       words zero), ``classify.lst`` (listing), ``classify.json`` (symbol
       map) and ``classify.paths`` (path report)
   * - ``rules``
     - ``rules/<name>/rules.hex`` and ``rules/<name>/sram.hex`` for every
       ``tests/cases/<name>.rules``
   * - ``test-kasm``
     - Unit tests of the assembler, simulator, program and rule compiler,
       ending with ``N passed, N failed``
   * - ``frames``
     - ``hash_key.hex`` (a random key, seed 1), ``mixed.frames`` (10,000
       stamped frames of every class from the test traffic generator, with ARP
       floods), ``mixed.hosts.hex`` and ``mixed.sram.hex`` (host entries under
       that key, and seeded flow entries), and the simulator's results
       ``mixed.isasim``, ``mixed.after.hex`` and ``mixed.policers``, for
       comparison with the reference model
   * - ``placeholder``
     - ``placeholder.hex``, the random control store contents that the image
       is placed and routed with
   * - ``program-swap``
     - The assembled program swapped into a routed configuration, packed and
       checked (see `Program swap`_)
   * - ``swap-test``
     - The same swap on a small design of two control stores, built here

For example, ``make -f mk/kasm.mk program test-kasm`` assembles the program and
runs every test.

Source lines
------------

A comment starts with ``;`` and runs to the end of the line. A line that ends
with ``\`` continues on the next line. A label is a name followed by ``:`` at
the start of a line, and it may share the line with an instruction. Numbers
are decimal, ``0x`` hexadecimal or ``0b`` binary. Wherever a number is
expected you can write an expression with names, parentheses and the operators
``| ^ & << >> + - * ~``, evaluated as in C.

.. list-table::
   :header-rows: 1

   * - Directive
     - Effect
   * - ``.equ NAME, value``
     - Defines a constant
   * - ``.reg name, rN``
     - Names a register (r1 to r30) for the whole file
   * - ``.org address``
     - Places the next instruction at an address
   * - ``.align n``
     - Moves to the next multiple of ``n`` words
   * - ``.table name, size``
     - Starts a multiway table of ``size`` entries (2 to 64, a power of two),
       aligned to its size, with ``name`` at its base
   * - ``[index] instruction``
     - Places an instruction in the open table. The index may be a list and
       ranges, for example ``[0..3, 6]``, and the instruction is then
       repeated in each entry.
   * - ``[index] .copy address``
     - Places a copy of the word assembled at another address
   * - ``.endtable``
     - Closes the table. Every entry must be filled.
   * - ``.macro name p1, p2`` to ``.endm``
     - Defines a macro. In its body ``\p1`` is replaced by the argument text,
       also inside names (``tcp_service_\side``). Arguments are separated by
       commas outside brackets.

A table entry must not fall through to the next entry, so an entry ends with
``goto``, ``mway``, ``ret`` or an END that always fires.

Instructions
------------

An instruction is a set of clauses in any order, separated by spaces. Each
kind of clause appears at most once.

.. list-table::
   :header-rows: 1

   * - Clause
     - Example
     - Fields
   * - Extract
     - ``x=l4+13:1``
     - ``xen``, ``xbase`` (``slot``, ``l3``, ``l4``), ``xoff``, ``xsize``. A
       negative offset wraps modulo 128 (``x=l3-2:2``).
   * - ALU
     - ``flow=hash(flow,dst)``, ``src=x``, ``_=or(r,#0x3000)``
     - ``rd`` (``rN``, ``l4`` for rd 31, ``_`` for none), ``aop``, ``asel``,
       ``ra``, ``bsel``, ``rb``, ``imm``, ``sh``
   * - Condition
     - ``c=(x&0x17)==0x02``, ``f=dst>src``
     - ``cop``, ``csel``, ``chalf``, ``cmask``, ``cval``, ``rb``. ``f=`` also
       sets ``setf``.
   * - Next address
     - ``goto``, ``bt``, ``bf``, ``call``, ``ret``, ``next``,
       ``mway {c, r[16:15]} @table``
     - ``sop``, ``target``, ``msel``, ``msh``, ``mw``, ``mcond``
   * - Side operation
     - ``table 2 key=x``, ``flock key=alu``, ``sread key=r6``,
       ``swrite data=alu``, ``police key=alu``, ``end drop rule=r on c``,
       ``end forward rule=r9``
     - ``side``, ``table``, ``keysel``, ``verdict``, ``rulesel``,
       ``endcond``, ``cval``

The ALU operations are ``pass add sub and or xor rotm minu maxu hash self
swapf shl shr``. ``rotm(a, amount, b)`` rotates ``a`` right and masks it with ``b``.
``dest=a`` is short for ``pass``. Operand A is a register or one of the
sources ``x``, ``r``, ``dclass``, ``dlen``, ``dstamp``, ``f`` and ``zero``.
Operand B is a register or an immediate written ``#value``. The assembler
encodes an immediate as 16 bits zero-extended, 16 bits shifted left by 16, or
16 bits sign-extended, whichever holds it, and refuses any other value. For
``add``, ``and``, ``or``, ``xor``, ``minu``, ``maxu`` and ``hash`` it swaps
the operands when only the swapped order can be encoded. This holds for
``hash`` because ``hash_word(s, w)`` depends on ``s xor w`` only. Note that a
register may not be named ``hash``, because the name would replace the
operation.

A condition compares a source, or its ``.hi`` or ``.lo`` half (``.lo`` when
you give neither), under an optional mask (``&0xff``, 0xFFFF when you give
none):

* with ``==``, ``!=``, ``<`` or ``>=`` against a number (EQ, NE, LT, GE),
* with ``==`` or ``!=`` against the same half of a register (EQB, NEB),
* with ``>`` against a register, as whole unsigned words (GTU).

``bt`` and ``bf`` branch when the condition is true or false. In
``mway src[h:l] @t`` the index is bits ``h`` to ``l`` of the source, and
``mway {c, src[h:l]} @t`` adds the condition above them. ``mway {c} @t``
branches two ways on the condition alone.

The key of ``table``, ``flock``, ``sread`` and ``police``, the data of
``swrite`` and the rule of ``end`` come from one of four sources, which the assembler encodes in
``keysel``:

.. list-table::
   :header-rows: 1

   * - Source
     - keysel
     - Value
   * - ``alu``
     - 0
     - The ALU result of the same instruction
   * - ``x``
     - 1
     - The extract of the same instruction
   * - ``rN`` or a register name
     - 2
     - Register ``rN``, read through ``rb``
   * - ``r``
     - 3
     - R as it was before the instruction

``end`` takes ``forward`` or ``drop``, then ``rule=`` with a source (bits 11:0
of it, ``rulesel`` 1) or with a number (``cval``, ``rulesel`` 0), and ``on c``
or ``on !c`` to end only when the condition is true or false. For example,
``end forward rule=entry`` ends with the rule kept in the register named
``entry``, and ``end drop rule=RULE_NO_FLOW`` with a fixed rule.

Checks
------

The assembler stops at the first error and prints the file, line and reason.
A line from a macro is reported at the macro call, with the macro line. It
refuses a program that has any of the following:

* a field value out of range, an immediate it cannot encode, a rule number of
  2,048 or more,
* an extract whose lane plus size passes the end of its 32-bit word,
* a multiway target that is not aligned to the table size,
* a reserved encoding, which includes rule tables 6 and 7,
* more than one register read through ``ra`` or through ``rb``, or a read of
  r31,
* ``bt``, ``bf``, ``mway {c}`` or ``on c`` without a condition clause, or
  an END with a fixed rule together with a condition that needs ``cval``,
* ``x`` used without an extract, or ``alu`` as a key, data or rule without
  an ALU operation,
* an empty or doubly filled table entry, or an entry that falls through.

The lane check assumes that the L4 base is a multiple of four, as dispatch
sets it. A program that writes the L4 base (``l4=``) must keep it so, because
the assembler cannot check the value. The simulator faults a misaligned
extract at run time.

It then follows every path from address 0, with the return stack and the lock
state of each path, and refuses a program when a path

* reaches an empty word, loops, overflows the eight-entry return stack or
  returns with an empty stack,
* issues 64 or more instructions, so every frame stays below the fault limit,
* issues an SWRITE without the lock, or a TABLE, SREAD, POLICE or FLOCK
  while holding it, so the lock is never held across a wait,
* issues a fourth instruction after the lock grant without having released
  the lock by an SWRITE or an END that fires. The FLOCK is not counted. An END
  whose condition may not fire does not release the lock on the path that
  continues.
* issues a ``call`` or ``ret`` while holding the lock, or a ``call`` or
  ``ret`` in the FLOCK instruction itself. These are refused outright rather
  than followed through the call.

The path report lists every distinct path by the labels and table entries it
passes, with its issued count and its END. The listing shows each word with its
address, hex value, source text and nonzero fields. The symbol map holds the
labels, constants, tables, the longest and shortest path and the longest
locked section after each FLOCK.

Rule files
----------

A rule file has one rule per line. A ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Line
     - Table
     - Key
   * - ``vlan <id> ports <list> rule <n>``
     - 0
     - VLAN ID, 0 to 4095
   * - ``ethertype <type> ports <list> rule <n>``
     - 1
     - EtherType
   * - ``tcp <port> ports <list> rule <n> [stateless]``
     - 2
     - TCP destination port
   * - ``udp <port> ports <list> rule <n> [stateless]``
     - 3
     - UDP destination port
   * - ``icmp <type> ports <list> rule <n>``
     - 4
     - ICMP type, 0 to 255
   * - ``icmpv6 <type> ports <list> rule <n>``
     - 5
     - ICMPv6 type, 0 to 255
   * - ``host <link> <address> rule <n> [action <a>]``
     - host table
     - IPv4 or IPv6 source address of link 0 to 3

A port list is ``all``, ``none`` or ports and ranges such as ``0-3,6``. A host
entry blocks its source with action 1 unless you give another action. The host
index and signature come from the keyed hash of the address digest, as the
classification section defines them, with the default key unless you give
``--hash-key FILE``. An IPv6 digest depends on the key too. A key file has 128 lines of eight hex digits, line
16n + i holding K[n][i], and ``tools/kasm/make_key.py`` writes a random one. The compiler refuses a
rule number outside 16 to 2,047, two keys of one table that share a table word
(key bits 9:0), two hosts of one link that share a host table word, and any
field it does not know.

``rules.hex`` has 8,192 lines of 8 hex digits, line table x 1024 + key bits
9:0, in the entry format of the classification section. ``sram.hex`` lists the
host entries as ``AAAAA DDDDDDDD`` (19-bit word address, 32 data bits). The
flow table starts empty. ``tests/cases/default.rules`` uses every table and the
host table of every link, and the program tests run on it.

Simulator
---------

.. code-block:: text

   isasim.py --program build/kasm/program.hex --rules rules.hex \
             --sram sram.hex --frames frames.txt [--hash-key key.hex] \
             [--policer INDEX:SHIFT:BURST:CREDIT:STAMP]... [--dump-sram after.hex] \
             [--dump-policers policers.txt] [--trace]

A frame file has one frame a line as ``<port> [@<stamp>] <hex bytes including
FCS>``, and lines starting with ``#`` are comments. The stamp is the decimal
arrival stamp in core_clk ticks, and a frame without one arrives at stamp 0.
The policers start in their reset state (policer 0 at shift 10 and burst
1,024), and each ``--policer`` replaces the state of one. The simulator builds each descriptor
with its own copy of the dispatch parse and runs one frame at a time, with
lookups answered at once from the images. SRAM writes carry over to the next
frame. It prints one line per frame, ``index verdict rule issued``, with the
verdict as 0 (forward), 1 (drop) or 2 (fault). ``--dump-policers`` writes one
line per policer, ``index shift burst credit stamp``. Slot bytes past the end of a
short frame hold a fixed pattern rather than zeros, so a program that reads
them gives a visible mismatch. A register read before it is written stops the
run with an error, because it is a program bug rather than an engine fault.

Program swap
------------

The image is placed and routed with the same random pattern in both control
stores, made by ``ecpbram -g build/kasm/placeholder.hex -w 144 -d 1024 -s 144``
(target ``placeholder``). The synthesis flow reads that file through the
``KENEMA_CONTROL_STORE_FILE`` define, which the top level passes to the
``INIT_FILE`` parameter of each ``control_store``. To load a new program
without a new place and route, run

.. code-block:: text

   make -f mk/kasm.mk program-swap KASM_ROUTED=<routed textual configuration>

This runs ``ecpbram -i <routed> -o swapped.config -f placeholder.hex -t
program.hex``, packs the result with ``ecppack``, unpacks the bitstream again
with ``ecpunpack`` and checks the unpacked configuration with
``tools/kasm/bramcheck.py``.

``ecpbram`` cuts the placeholder into 288 bit slices, each one data bit over
512 consecutive words, and replaces every block RAM bit slice in the
configuration that equals one of them. It does this in every block RAM it
finds, so the two stores, which hold the same pattern, are both replaced in
one run. It reports nothing when a slice is found once, twice or not at all,
and it only refuses a placeholder with two equal slices. The check therefore
finds each placeholder slice in the routed configuration and requires it
exactly twice, requires the block RAMs found to hold nothing but control store
bits, and then requires the program at every one of those places in the
unpacked bitstream, with no placeholder slice left anywhere. On the test design
(two 1K x 144 stores with two read ports each, 16 DP16KD, built with
``nextpnr-ecp5 --85k --package CABGA554``) the check passes after the swap and
fails on the unswapped configuration with all 576 slices reported.

A store whose second read port returns defined data when it meets a port A
write in the same cycle is duplicated by yosys, which then uses 16 DP16KD for
one store. Reading X on that collision, or marking the memory
``(* no_rw_check *)`` as ``control_store`` does, keeps the store to eight
blocks. This is safe because the host writes a store only while its engines
are halted. A duplicated store would show each slice four times and fail the
check.

Classification program
----------------------

``ucode/classify.kasm`` implements the classification section. The first
instruction dispatches on the frame class with the tagged bit, so every class
has its own entry. A tagged frame first looks up its VLAN and then dispatches
again through copies of the untagged entries. An IPv4 TCP or UDP entry starts
the flow hash with H(proto), sets F when the frame comes from the low side
(source below destination) and branches on it at once. An IPv6 entry first
computes both address digests in the subroutine ``digest6``, while the service
lookup is in flight, and then does the same. Each side has its own code with
the hash operands already in order, and a frame from the high side turns its
ports word round into ``swapped``. The service result then selects the miss,
refused or allowed code, and for TCP the flags select the opening or the other
path.

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Contents
   * - r1
     - src
     - Source address, or its digest for IPv6
   * - r2
     - dst
     - Destination address, or its digest for IPv6. An IPv6 entry also keeps
       H(w0) of the source here for one instruction.
   * - r3
     - swapped
     - Ports word turned round (dport in bits 31:16)
   * - r4
     - flow
     - Flow hash while it is built, then h
   * - r6
     - host
     - Host hash g
   * - r8
     - signature
     - h with bits 15:0 cleared
   * - r9
     - entry
     - Service rule of an opening frame with a service hit, and for an
       allowed service the state of the flow it creates in bits 15:12

Every locked section holds at most three instructions and never waits. The
first decides on the entry's signature and state through a 32-way table, and
the flags or the side pick the write or the verdict in the second and third.
An opening frame with a service hit copies the service rule into ``entry``
before its host read overwrites R. A frame that creates a flow or is refused
by its service then ends with ``rule=entry``, so no lookup is repeated after
the SWRITE or under the lock. An opening frame with an allowed service whose
entry holds a live flow of another signature or of the other protocol is
dropped with rule 11 (FLOW_BUSY), and the entry is not written. An ARP frame
calls POLICE with policer 0 from its class entry, and the next word forwards
it with rule 4 when R is 1 or falls through to a drop with rule 14 (POLICED).
The program uses 473 of the 1,024 words.

Issued instructions per frame
-----------------------------

The table gives the instructions issued for each frame kind and path, as the
simulator counts them on ``default.rules`` with the random key of the tests,
and the longest path through the same class entry from the assembler's path
analysis. Policer 0 holds credit for one frame, so the second ARP frame is
policed. For TCP and UDP the
longest path is an opening frame that meets a host entry with its signature
but an action that does not block, one instruction more than the opening paths
in the table. ``tools/kasm/counts.py`` prints the table, and a test compares
it with this page.

.. list-table::
   :header-rows: 1

   * - Frame kind
     - Path
     - Simulated
     - Static bound
   * - ARP
     - forward
     - 3
     - 4
   * -
     - policed
     - 4
     -
   * - OTHER
     - EtherType allowed
     - 3
     - 5
   * -
     - EtherType denied
     - 4
     -
   * -
     - EtherType miss
     - 5
     -
   * - IP_BAD, IP_FRAG, L4_SHORT, IP protocol
     - drop
     - 2
     - 2
   * - IPV4_ICMP, IPV6_ICMP
     - type allowed
     - 3
     - 5
   * -
     - type denied
     - 4
     -
   * -
     - type miss
     - 5
     -
   * - IPV4_TCP
     - stateless service
     - 5
     - 13
   * -
     - opening SYN, refused service
     - 11
     -
   * -
     - opening SYN, blocked host
     - 9
     -
   * -
     - opening SYN, flow created
     - 12
     -
   * -
     - opening SYN, entry busy
     - 11
     -
   * -
     - SYN+ACK, flow established
     - 10
     -
   * -
     - established, low side
     - 8
     -
   * -
     - established, high side
     - 8
     -
   * -
     - FIN, flow closing
     - 10
     -
   * -
     - RST, flow cleared
     - 10
     -
   * -
     - no flow
     - 8
     -
   * - IPV4_UDP
     - flow created
     - 12
     - 13
   * -
     - entry busy
     - 11
     -
   * -
     - flow exists, service miss
     - 10
     -
   * -
     - flow exists, service allowed
     - 11
     -
   * - IPV6_TCP
     - opening SYN, flow created
     - 19 (over 18)
     - 21
   * -
     - opening SYN, entry busy
     - 18
     -
   * -
     - SYN+ACK, flow established
     - 18
     -
   * -
     - established, low side
     - 15
     -
   * -
     - established, high side
     - 16
     -
   * -
     - FIN, flow closing
     - 17
     -
   * -
     - RST, flow cleared
     - 18
     -
   * -
     - no flow
     - 15
     -
   * - IPV6_UDP
     - flow created
     - 19 (over 18)
     - 21
   * -
     - entry busy
     - 19 (over 18)
     -
   * -
     - flow exists, service miss
     - 18
     -
   * -
     - flow exists, service allowed
     - 18
     -
   * - TAGS
     - drop
     - 2
     - 2
   * - tagged, VLAN refused
     - VLAN miss
     - 5
     - 7
   * - tagged IPV4_TCP
     - opening SYN, flow created
     - 14
     - 15
   * -
     - opening SYN, entry busy
     - 13
     -
   * -
     - SYN+ACK, flow established
     - 12
     -
   * -
     - established, low side
     - 10
     -
   * -
     - established, high side
     - 10
     -
   * -
     - FIN, flow closing
     - 12
     -
   * -
     - RST, flow cleared
     - 12
     -
   * -
     - no flow
     - 10
     -
   * - tagged IPV4_UDP
     - flow created
     - 14
     - 15
   * -
     - entry busy
     - 13
     -
   * -
     - flow exists, service miss
     - 12
     -
   * -
     - flow exists, service allowed
     - 13
     -
   * - tagged IPV6_TCP
     - opening SYN, flow created
     - 21 (over 18)
     - 23
   * -
     - opening SYN, entry busy
     - 20 (over 18)
     -
   * -
     - SYN+ACK, flow established
     - 20 (over 18)
     -
   * -
     - established, low side
     - 17
     -
   * -
     - established, high side
     - 18
     -
   * -
     - FIN, flow closing
     - 19 (over 18)
     -
   * -
     - RST, flow cleared
     - 20 (over 18)
     -
   * -
     - no flow
     - 17
     -
   * - tagged IPV6_UDP
     - flow created
     - 21 (over 18)
     - 23
   * -
     - entry busy
     - 21 (over 18)
     -
   * -
     - flow exists, service miss
     - 20 (over 18)
     -
   * -
     - flow exists, service allowed
     - 20 (over 18)
     -

The budget is 18 issued instructions per frame. Every IPv4 path, tagged or not,
is within it, and the two common cases take 8 (established flow) and 12
(opening SYN). An ARP frame takes 3 instructions when it conforms and 4 when
it is policed. IPv6 paths take 7 more than IPv4 ones from the low side and 8
more from the high side. Each address digest takes four hash steps, one per
word, and with the four steps of the flow hash they keep the ALU busy in every
instruction up to the flow lock, so nothing can share those instructions. The
high side then needs one more to turn its ports word round. An untagged IPv6
frame takes up to 21 instructions and a tagged one up to 23, the longest path
of the program (a tagged IPv6 frame from the high side that opens a flow from a
source with a host entry that does not block). No IPv6 frame is as short as 64
bytes, and the budget section compares every frame kind with the issue slots
of its shortest frame.

Decisions
---------

The engine and classification sections leave the following open, and the
tools and the program decide as stated.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision
   * - A reserved code in a field that the instruction does not use, such as
       ``xbase`` 3 with ``xen`` 0 or ``endcond`` 3 without an END
     - A program fault, because the engine section lists the reserved codes
       by field. The assembler never emits a reserved code.
   * - Rule tables 6 and 7
     - The assembler refuses them. The simulator looks them up like the
       others.
   * - Issue limit
     - A frame may issue 64 instructions and the 65th faults. The assembler
       requires at most 63 on every path.
   * - ``call`` or ``ret`` while a lock is held
     - Refused by the assembler.
   * - END with a fixed rule
     - The rule is ``cval`` bits 11:0, so a condition that compares with
       ``cval`` cannot share the instruction.
   * - Slot bytes past the end of a short frame
     - Undefined. The program never reads them.
   * - A CLOSING entry with the signature of a UDP frame
     - Free, so the UDP frame creates its flow over it. The classification
       section lists CLOSING among the free states, and a closing flow is not
       live even though its state belongs to the other protocol.
