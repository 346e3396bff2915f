Microcode engine
================

Each of the four engines runs the classification program for the frames of one
link. Engine e serves ports 2e and 2e+1. It holds sixteen hardware contexts, and
context c always works on the frame in header slot c. A context owns a 10-bit
program counter, an eight-entry return stack, a condition flag F, a lookup
result register R, two header base registers (L3 and L4), an issue counter and
31 general registers of 32 bits. Register r0 always reads as zero. Register
number 31 is not a general register: as a destination it writes the L4 base,
and as a source it returns an undefined value, so the assembler rejects it.

Every cycle the engine selects one ready context and reads its next 144-bit
microinstruction from the control store. A ready context that holds a flow
lock is selected ahead of the others, and each of the two groups is served
round-robin. A context is ready when it holds a frame, is not in the pipeline
and is not waiting for a lookup. A context leaves the ready mask when it is
selected and rejoins it in time for its next instruction to read the state
that write back stores, so there are no hazards between the instructions of
one context.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Pick
     - 0
     - Choice of a context from the registered ready mask, lock holders first
   * - Address
     - 1
     - Program counter read from distributed RAM, control store address
       presented
   * - Fetch
     - 2
     - Block RAM read of the 144-bit word, registered in the engine
   * - Word
     - 3
     - Register file and header RAM addresses formed from the registered word
   * - Decode
     - 4
     - Register file and header RAM block RAM reads, faults, descriptor and R
       sources
   * - Operand
     - 5
     - Header extract, operand selection, next address candidates
   * - Execute
     - 6
     - ALU, condition, multiway index, ready bit set for an instruction that
       waits for no answer
   * - Write back
     - 7
     - Register, program counter, stack and flag writes, side operation issued,
       ready bit set for the other instructions that do not end the frame

A pass is the time from one selection of a context to the next, and it is the
same on both speed grades. An instruction without TABLE, POLICE, SREAD or FLOCK
that does not fault and is not an END with endcond 0 lets its context rejoin
the ready mask from execute. The context can then be selected in the write back
cycle of that instruction, so its pass is seven cycles. An END with endcond 1
or 2 is one of these. When its condition does end the frame, a selection made
in its write back cycle is dropped in the address stage and costs one issue
slot. After TABLE, POLICE, SREAD or FLOCK the context rejoins when its answer
arrives, so that pass is at least eleven cycles, and exactly eleven for a TABLE
answered in the cycle after its request leaves the engine. When the lock table
queue is full, write back does not commit the instruction and the context
issues it again. An uncommitted FLOCK or SREAD rejoins at the end of write
back, so that pass is eight cycles, and an uncommitted SWRITE or END has
already rejoined from execute. With at least seven ready contexts, the engine
issues every cycle.

The two timing loops are the ready mask to control store address path (pick
and address) and the condition to next program counter path (execute and
write back). Each spans one cycle, and both must close out of context at
107 MHz on both grades, which is 80 MHz with a third in hand.

Instruction word
----------------

The word has 144 bits. Bits 143 to 134 are reserved and must be zero. Every
instruction can, at once, extract one header field, perform one ALU operation
into one register, evaluate one condition, choose the next address and issue
one side operation.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - target
     - Branch, call or multiway base address
   * - 12:10
     - sop
     - Sequencer operation
   * - 15:13
     - msel
     - Multiway source
   * - 20:16
     - msh
     - Multiway right shift
   * - 23:21
     - mw
     - Multiway index width, 0 to 5 bits
   * - 24
     - mcond
     - Append the condition above the multiway index
   * - 27:25
     - cop
     - Condition operation
   * - 30:28
     - csel
     - Condition source
   * - 31
     - chalf
     - Condition on source bits 31:16 instead of 15:0
   * - 32
     - setf
     - Store the condition in F
   * - 48:33
     - cmask
     - Condition mask
   * - 64:49
     - cval
     - Condition value, or the rule number of a verdict
   * - 68:65
     - aop
     - ALU operation
   * - 71:69
     - asel
     - ALU operand A source
   * - 76:72
     - ra
     - Register A
   * - 78:77
     - bsel
     - ALU operand B source
   * - 83:79
     - rb
     - Register B
   * - 88:84
     - rd
     - Destination register, 0 for none, 31 for the L4 base
   * - 93:89
     - sh
     - Rotate amount of ROTM
   * - 109:94
     - imm
     - 16-bit immediate
   * - 110
     - xen
     - Header extract enable
   * - 112:111
     - xbase
     - Extract base: 0 slot start, 1 L3, 2 L4
   * - 119:113
     - xoff
     - Extract byte offset from the base
   * - 121:120
     - xsize
     - Extract size minus one, in bytes
   * - 124:122
     - side
     - Side operation
   * - 127:125
     - table
     - Rule table number of TABLE
   * - 129:128
     - keysel
     - Key, data or rule source of a side operation
   * - 130
     - verdict
     - END verdict: 0 forward, 1 drop
   * - 131
     - rulesel
     - END rule number: 0 from cval bits 11:0, 1 from bits 11:0 of the keysel
       source
   * - 133:132
     - endcond
     - END runs: 0 always, 1 if the condition is true, 2 if it is false

Operand sources
~~~~~~~~~~~~~~~

The fields asel, csel and msel share one encoding. The register read by source
0 is always register ra of the word, so an instruction reads at most two
registers (ra and rb).

.. list-table::
   :header-rows: 1

   * - Code
     - Source
     - Value
   * - 0
     - RA
     - Register ra
   * - 1
     - X
     - The header field extracted by this instruction, zero when xen is 0
   * - 2
     - R
     - The context's lookup result register
   * - 3
     - DCLASS
     - Bit 28 port in link, bits 27:16 VLAN ID, bits 15:8 IP protocol, bits
       4:0 frame class
   * - 4
     - DLEN
     - Bits 26:16 IP payload length, bits 10:0 frame length
   * - 5
     - DSTAMP
     - 32-bit arrival stamp
   * - 6
     - F
     - The flag F as 0 or 1
   * - 7
     - ZERO
     - 0

ALU operand B is register rb (bsel 0), imm zero-extended (1), imm shifted left
by 16 (2) or imm sign-extended (3).

Header extract
~~~~~~~~~~~~~~

The header slot holds the first 126 bytes of the frame behind two zero bytes,
so slot byte k is frame byte k - 2 and every IP header starts on a word
boundary. The extract reads the 32-bit word at byte address
(base + xoff) mod 128 rounded down to a multiple of four, and returns xsize + 1
bytes starting at lane (base + xoff) mod 4. The first byte is the most
significant and the result is right-aligned and zero-extended. A lane plus size
beyond four bytes is a program fault (misaligned extract). The base is 0 for
the slot start, the L3 base or the L4 base. Dispatch sets L3 and L4 from the
frame's parse, both multiples of four, and the program can overwrite L4 with
rd = 31 (the low seven bits of the ALU result).

ALU
~~~

.. list-table::
   :header-rows: 1

   * - aop
     - Name
     - Result
   * - 0
     - PASS
     - A
   * - 1
     - ADD
     - A + B
   * - 2
     - SUB
     - A - B
   * - 3
     - AND
     - A and B
   * - 4
     - OR
     - A or B
   * - 5
     - XOR
     - A xor B
   * - 6
     - ROTM
     - (A rotated right by sh) and B
   * - 7
     - MINU
     - Unsigned minimum of A and B
   * - 8
     - MAXU
     - Unsigned maximum of A and B
   * - 9
     - HASH
     - hash_word(A, B)
   * - 10
     - SELF
     - A if F is 1, else B
   * - 11
     - SWAPF
     - A if F is 1, else A rotated by 16
   * - 12
     - SHL
     - A shifted left by B bits 4:0
   * - 13
     - SHR
     - A shifted right by B bits 4:0
   * - 14, 15
     - reserved
     - Program fault

F in SELF and SWAPF is the value before this instruction.

HASH is a keyed tabulation hash. The key K is eight tables of sixteen 32-bit
words, and each nibble of A xor B selects one word of its own table:

.. code-block:: text

   hash_word(s, w) = K[0][v[3:0]] xor K[1][v[7:4]] xor ... xor K[7][v[31:28]],  v = s xor w

For two different inputs the chance over a random key that the results agree is
2^-32, and a sender that does not know the key cannot predict a result. The result
depends on s xor w only, so the operands can be swapped.

All four engines hold the same key in distributed RAM. The host writes word
16n + i of the key (K[n][i]) through the HASH_KEY registers of the register
map, which are write only. From configuration until the host writes the key,
the engines use the default key

.. code-block:: text

   K[n][i] = mix32(0x9E3779B9 x (16n + i + 1) mod 2^32)

where mix32 is the 32-bit finalizer of MurmurHash3, all arithmetic modulo 2^32:

.. code-block:: c

   v ^= v >> 16;  v *= 0x85EBCA6Bu;  v ^= v >> 13;  v *= 0xC2B2AE35u;  v ^= v >> 16;

The default key must not be affine in the word number. With an affine key the
constant parts of the eight words cancel and the hash takes only sixteen
values. The default key is public, so you must write a random key at
start-up while the links are in bypass. The flow and host entries are indexed
and signed with the key, so after a new key you must clear both tables (and
rebuild the host table with the new key) before the links leave bypass.

Condition
~~~~~~~~~

The condition source a is selected by csel. With chalf set, a16 is a bits 31:16,
otherwise bits 15:0. The same half of register rb is b16.

.. list-table::
   :header-rows: 1

   * - cop
     - Name
     - Condition
   * - 0
     - NONE
     - 0
   * - 1
     - EQ
     - (a16 and cmask) = cval
   * - 2
     - NE
     - (a16 and cmask) /= cval
   * - 3
     - LT
     - (a16 and cmask) < cval, unsigned
   * - 4
     - GE
     - (a16 and cmask) >= cval, unsigned
   * - 5
     - EQB
     - (a16 and cmask) = (b16 and cmask)
   * - 6
     - NEB
     - (a16 and cmask) /= (b16 and cmask)
   * - 7
     - GTU
     - a > rb as unsigned 32-bit numbers

With setf the condition is written to F at write back.

Sequencer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - sop
     - Name
     - Next address
   * - 0
     - NEXT
     - pc + 1
   * - 1
     - JUMP
     - target
   * - 2
     - BRT
     - target if the condition is true, else pc + 1
   * - 3
     - BRF
     - target if the condition is false, else pc + 1
   * - 4
     - CALL
     - target, pushing pc + 1
   * - 5
     - RET
     - popped address
   * - 6
     - MWAY
     - target or index
   * - 7
     - reserved
     - Program fault

The multiway index is ((source selected by msel) >> msh) and (2^mw - 1), with
the condition as bit mw when mcond is set. The target must be aligned so that
the index fits in its zero low bits, which the assembler checks. Addresses wrap
within the 1,024 words of the store. A CALL with eight entries on the stack and
a RET with none are program faults.

Side operations
~~~~~~~~~~~~~~~

The key, data or rule source of a side operation is the ALU result (keysel 0),
the extract X (1), register rb (2) or R (3). Only bits 15:0 form a key, and
only bits 11:0 form a rule number.

.. list-table::
   :header-rows: 1

   * - side
     - Name
     - Action
   * - 0
     - NONE
     -
   * - 1
     - TABLE
     - Rule table lookup of table with the 16-bit key. The context waits, and
       R receives the result.
   * - 2
     - FLOCK
     - Locked read of flow-table entry key of this link. The context waits
       until it holds the lock, and R receives the entry.
   * - 3
     - SREAD
     - Plain read of host-table entry key of this link. The context waits, and
       R receives the entry.
   * - 4
     - SWRITE
     - Writes the 32-bit data to the held flow entry, posts the SRAM write and
       releases the lock. The context does not wait.
   * - 5
     - END
     - Ends the frame with the verdict and rule number, subject to endcond.
       Releases a held lock.
   * - 6
     - POLICE
     - Token bucket update of policer key bits 3:0 for this frame. The context
       waits, and R receives 1 if the frame conforms and 0 if it exceeds.
   * - 7
     - reserved
     - Program fault

An END whose endcond is not met does nothing, and the sequencer proceeds. A
FLOCK while a lock is held and an SWRITE without one are program faults. The
locked section, counted in issued instructions of the context from the first
issue after the grant up to the SWRITE or END that releases the lock, is at
most three instructions, and none of them may be a TABLE, SREAD, POLICE or
FLOCK, so the lock is never held across a wait. The assembler rejects a program
in which any path breaks either rule. The engine faults a FLOCK under a lock
and an SWRITE without one, but it does not check the other waits.

Policers
~~~~~~~~

The sixteen policers are single-rate token buckets shared by the four engines.
A POLICE sends the policer number, the frame length (DLEN bits 10:0, FCS
included), the arrival stamp (DSTAMP) and the frame sequence number with the
request, and the policer unit applies one update:

.. code-block:: text

   interval = stamp - policer.stamp                    (32 bits, modular)
   if interval[31] = 1: interval = 0                   (an older frame, stored stamp kept)
   else:                policer.stamp = stamp
   policer.credit = min(policer.burst, policer.credit + (interval >> policer.shift))
   if policer.credit >= length: R = 1, policer.credit = policer.credit - length
   else:                        R = 0, credit unchanged

The sum saturates at the burst and never wraps. A stamp tick is one core_clk
cycle of 8 ns, so the rate is 2^-shift bytes per tick (shift 10 gives
122 kB/s). Updates are applied in the order the policer unit receives them,
which is free between engines, and every update is traced for the testbench.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset
     - After a core reset
   * - shift
     - 5
     - 0, and 10 for policer 0
     - kept
   * - burst
     - 32
     - 0, and 1,024 for policer 0
     - kept
   * - credit
     - 32
     - 0
     - 0
   * - stamp
     - 32
     - 0
     - 0

The host reads and writes all four fields through the POLICER registers. A
core reset restarts the stamp counter, so it clears every credit and stored
stamp. Policer 0 is the ARP policer of the program, and its reset
configuration lets 1,024 bytes through at 122 kB/s without host set-up, where
burst 0 would drop every ARP frame.

Program faults
~~~~~~~~~~~~~~

A fault ends the frame with the fault verdict and rule number 13, releases a
held lock and is counted in the engine. The causes are a reserved code in any
field (sop 7, aop 14 and 15, side 7, xbase 3, mw 6 and 7, endcond 3) or
nonzero bits 143:134, a misaligned extract, a stack overflow or underflow, a
lock misuse as above, more than 64 issued instructions for one frame, and a
parity error in an SRAM read result.

Program entry
-------------

Every frame starts at address 0 with F = 0, an empty stack, R = 0 and all
registers undefined except r0. The descriptor values, the L3 and L4 bases and
the slot contents are valid from the first issue.
