Classification
==============

This section defines what the classification program computes for a frame. The
reference model implements it from this text, and the program must match it bit
for bit in verdict, rule number and flow and host table contents.

A frame reaches the program only when its MAC status is good (length 64 to
1,526 bytes, correct FCS, no receive error) and its link is not in bypass.
Frames with any other status are dropped and counted by the MAC and never get a
verdict. In bypass a link forwards every good frame without classification.

The result of a frame is a verdict (forward, drop or fault) and a 12-bit rule
number, which selects the rule counters. Below, p is the ingress port (0 to 7),
e = p / 2 is the link, d = p mod 2 is the port in the link, L is the frame
length including the FCS, and B[i] is frame byte i.

Parse
-----

The parse is done by header dispatch and handed to the program as the frame
class and the descriptor fields, so both are part of the function.

1. The EtherType t is B[12..13]. If t is 0x8100 or 0x88A8, the frame has a
   tag with TCI B[14..15] and t becomes B[16..17]. If that t is again 0x8100
   or 0x88A8, a second tag follows with t = B[20..21]. If t is still a tag type
   after two tags, the class is TAGS, with l3 = 22 and the tagged bit set. The
   VLAN ID is bits 11:0 of the first
   TCI, or 0 for an untagged frame. The frame is tagged when it has at least one
   tag. The L3 offset is l3 = 14 + 4 x tags.
2. t = 0x0806 is ARP. t = 0x0800 is IPv4, t = 0x86DD is IPv6, and any other
   t is OTHER.
3. IPv4: v = B[l3], ihl = (v and 15) x 4, total = B[l3+2..l3+3]. The header is
   valid when v >> 4 = 4, ihl >= 20, total >= ihl, l3 + total <= L - 4, and the
   16-bit one's complement sum of the ihl header bytes is 0xFFFF. Otherwise the
   class is IP_BAD. A valid header with the more-fragments flag set or a
   nonzero fragment offset (B[l3+6..l3+7] and 0x3FFF nonzero) is IP_FRAG.
   Otherwise proto = B[l3+9], l4 = l3 + ihl and the payload length is
   total - ihl.
4. IPv6: the header is valid when B[l3] >> 4 = 6 and
   l3 + 40 + B[l3+4..l3+5] <= L - 4, otherwise IP_BAD. proto = B[l3+6]. A
   proto of 44 is IP_FRAG. Otherwise l4 = l3 + 40 and the payload length is
   B[l3+4..l3+5]. Other extension headers are not followed, so they fall into
   IPV6_OTHER.
5. proto 6 is TCP, 17 is UDP, 1 is ICMP for IPv4 and 58 is ICMP for IPv6.
   TCP with a payload length below 20, UDP below 8 and ICMP below 4 is
   L4_SHORT. Any other proto is IPV4_OTHER or IPV6_OTHER.

Multi-byte fields are big-endian. Frame classes, as carried in bits 3:0 of
DCLASS, with bit 4 set for a tagged frame:

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Code
     - Class
   * - 0
     - OTHER
     - 8
     - IPV6_ICMP
   * - 1
     - ARP
     - 9
     - IPV6_OTHER
   * - 2
     - IPV4_TCP
     - 10
     - IP_BAD
   * - 3
     - IPV4_UDP
     - 11
     - IP_FRAG
   * - 4
     - IPV4_ICMP
     - 12
     - L4_SHORT
   * - 5
     - IPV4_OTHER
     - 13
     - TAGS
   * - 6
     - IPV6_TCP
     - 14, 15
     - not produced
   * - 7
     - IPV6_UDP
     -
     -

In the descriptor the IP protocol field holds proto for the classes 2 to 9
and L4_SHORT and 0 otherwise. The payload length holds the IP payload length
for the classes 2 to 9 and L4_SHORT and 0 otherwise. The L3 base is l3 + 2 (a
slot offset) for every class. The L4 base is l4 + 2 for the classes 2 to 9 and
L4_SHORT and equals the L3 base otherwise.

Rule tables
-----------

The on-chip rule memory holds eight tables of 1,024 words of 32 bits. A lookup
of table n with a 16-bit key reads word key bits 9:0 of table n and hits when
the word's valid bit is set and its tag equals key bits 15:10.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:25
     - tag, key bits 15:10
   * - 24:17
     - port mask, bit p set when ingress port p is allowed
   * - 16
     - stateless
   * - 15:12
     - zero
   * - 11:0
     - rule number

The result register R returns the word with bit 31 replaced by the hit and bit
15 set to hit and port mask bit p (allowed). Bits 14:12 are zero.

.. list-table::
   :header-rows: 1

   * - Table
     - Key
     - Use
   * - 0
     - VLAN ID
     - VLAN admission of tagged frames
   * - 1
     - EtherType
     - OTHER frames
   * - 2
     - TCP destination port
     - TCP services
   * - 3
     - UDP destination port
     - UDP services
   * - 4
     - ICMP type
     - IPv4 ICMP
   * - 5
     - ICMPv6 type
     - IPv6 ICMP
   * - 6, 7
     - none
     - reserved

Flow and host tables
--------------------

The SRAM holds 512K words of 32 data bits and four byte parity bits. Link e owns
addresses e x 128K to e x 128K + 128K - 1. Within the region, the flow table is
at offset 0 (64K entries) and the host table at offset 64K (64K entries). The
program addresses both by a 16-bit index.

A flow entry has bits 31:16 signature, bits 15:12 state and bits 11:0 the rule
number that created it. A host entry has bits 31:16 signature, bits 15:12
action (1 blocks the host) and bits 11:0 its rule number. An entry matches when
its signature equals the key's and, for a flow, its state is nonzero.

For an IPv4 frame the addresses are src = B[l3+12..l3+15] and
dst = B[l3+16..l3+19]. For IPv6 each address is folded to 32 bits as the xor of
its four big-endian words (src from l3+8, dst from l3+24). sport and dport are
B[l4..l4+1] and B[l4+2..l4+3].

The flow key is direction-free. If src < dst (unsigned), the frame comes from
the low side: lo = src, hi = dst and ports = sport x 65536 + dport. Otherwise
lo = dst, hi = src, ports = dport x 65536 + sport, and the frame comes from the
high side. Note that a flow between two equal addresses is then keyed from its
destination, so its two directions are different flows. The flow hash is

    h = hash_word(hash_word(hash_word(lo, proto), hi), ports)

with the index h bits 15:0 and the signature h bits 31:16. The host hash of a
source address is g = hash_word(src, 255), index g bits 15:0 and signature g
bits 31:16. hash_word is the keyed hash of the engine's HASH operation, so
both tables depend on the key that the host has written. Every entry written
under one key is meaningless under another, which is why the host clears both
tables after it changes the key.

Flow states:

.. list-table::
   :header-rows: 1

   * - State
     - Name
   * - 0
     - FREE
   * - 1
     - SYN_LO, TCP opened from the low side
   * - 2
     - SYN_HI, TCP opened from the high side
   * - 3
     - ESTABLISHED
   * - 4
     - CLOSING
   * - 5
     - UDP
   * - 6 to 15
     - treated as no match

A state that belongs to the other protocol (a TCP state for a UDP frame, or UDP
for TCP) also counts as no match.

Policy
------

Fixed rule numbers: 1 TAGS, 2 VLAN_MISS, 3 ETHERTYPE_MISS, 4 ARP, 5 IP_BAD,
6 IP_FRAG, 7 L4_SHORT, 8 IP_PROTO, 9 NO_SERVICE, 10 NO_FLOW, 11 FLOW_BUSY,
12 ICMP_MISS, 13 FAULT, 14 POLICED. Rule numbers from 16 up come from the
tables. Rule numbers are below 2,048.

The program decides in this order.

1. TAGS: drop, rule 1.
2. A tagged frame looks up table 0 with its VLAN ID. On a miss it is dropped
   with rule 2. On a hit that is not allowed for p it is dropped with the
   entry's rule. Otherwise it continues.
3. ARP: police with policer 0, the frame's length L and its arrival stamp. A
   conforming frame is forwarded with rule 4, and an exceeding one is dropped
   with rule 14.
4. OTHER: look up table 1 with t. Miss: drop, rule 3. Hit: forward if allowed,
   else drop, with the entry's rule.
5. IP_BAD: drop, rule 5. IP_FRAG: drop, rule 6. L4_SHORT: drop, rule 7.
   IPV4_OTHER and IPV6_OTHER: drop, rule 8.
6. ICMP: look up table 4 (IPv4) or 5 (IPv6) with the type B[l4]. Miss: drop,
   rule 12. Hit: forward if allowed, else drop, with the entry's rule.
7. TCP and UDP: look up table 2 (TCP) or 3 (UDP) with dport. A hit with the
   stateless bit set is forwarded if allowed and dropped otherwise, with the
   entry's rule, and touches no SRAM state. Otherwise the frame is stateful and
   continues below.

A stateful TCP frame opens when its flags byte B[l4+13], masked with 0x17
(ACK, RST, SYN, FIN), equals 0x02, a SYN alone. A stateful UDP frame always
opens. An opening frame first reads the host entry of its source. If that
matches with action 1, the frame is dropped with the host's rule and touches no
flow, even when a matching flow exists. Host actions other than 1 do not
block. A blocked host therefore cannot open a TCP connection and none of its
UDP frames pass, but it can still be reached as a TCP server, and its TCP
connections opened before the block go on. Then the frame takes the flow lock of its index and reads the flow entry.

With no matching flow entry:

* An opening frame with a service hit that is allowed for p creates the flow
  when the entry is free. The entry is free when its state is FREE, CLOSING or
  6 to 15. The frame writes signature, state (UDP, or SYN_LO or SYN_HI after
  its side) and the service rule, and is forwarded with the service rule.
* An opening frame with an allowed service hit whose entry is not free holds
  another live flow. For a TCP frame that is SYN_LO, SYN_HI or ESTABLISHED with
  another signature, or UDP with any signature. For a UDP frame it is UDP with
  another signature, or SYN_LO, SYN_HI or ESTABLISHED with any signature. The
  frame is dropped with rule 11 and the entry is kept, so a new connection
  never evicts a live one.
* An opening frame with a service hit not allowed for p is dropped with the
  service rule. With a service miss it is dropped with rule 9.
* Any other frame is dropped with rule 10.

With a matching UDP entry the frame is forwarded with the entry's rule. With a
matching TCP entry, where f is the flags byte and rule the entry's rule:

.. list-table::
   :header-rows: 1

   * - State
     - Frame
     - Verdict
     - New state
   * - any TCP state
     - RST set (f and 0x04)
     - forward
     - entry cleared to all zeros
   * - SYN_LO or SYN_HI
     - from the opening side
     - forward
     - unchanged
   * - SYN_LO or SYN_HI
     - from the other side with SYN and ACK set and FIN clear
     - forward
     - ESTABLISHED
   * - SYN_LO or SYN_HI
     - any other from the other side
     - drop, rule 10
     - unchanged
   * - ESTABLISHED
     - FIN set
     - forward
     - CLOSING
   * - ESTABLISHED
     - otherwise
     - forward
     - unchanged
   * - CLOSING
     - any
     - forward
     - unchanged

Only a changed entry is written. Every frame that took the lock releases it
with its write or its verdict.

ARP policing
------------

Every ARP frame that passes its VLAN check updates policer 0, in the order the
policer unit receives the updates, as the engine section defines. With the
reset configuration (shift 10, burst 1,024) the device passes a burst of sixteen
64-byte ARP frames and then about 1,900 frames a second, and a flood beyond
that is dropped with rule 14 and counted. Policer 0 is shared by all ports, so
a flood on one port also takes ARP credit from the others. The outcome of a
frame depends on the order of updates between engines, which the RTL traces,
so the model must be given the traced outcomes (see the reference model
section).

Forged flow matches
-------------------

A frame that belongs to no open flow is treated as part of one only if its
hash equals, in all 32 bits, the hash of a live entry of its own protocol at
its index. Write the flow hash as h = H(H(H(lo xor proto) xor hi) xor ports),
where H(v) = hash_word(v, 0). With a random key, H of two different values
agrees with a chance of 2^-32.

Compare a forged frame with one open flow. If the two lo xor proto values
differ, the inputs of the second step agree with a chance of 2^-32. If they
do not, the inputs of the third step agree with a chance of 2^-32, and if those
differ too, the results agree with a chance of 2^-32. When the first inputs
are equal, fewer steps remain. The chance is therefore at most 3 x 2^-32 for
each open flow. With N open flows on the link, and f = N / 65,536 the occupied
fraction of its flow table, the chance per frame is at most

    3 N x 2^-32 = 3 f x 2^-16

The last step alone gives f x 2^-16 (the index lands on an occupied entry with
chance f, and the 16-bit signature then agrees with chance 2^-16). Inner
collisions of the chain add at most 2 f x 2^-16.

.. list-table::
   :header-rows: 1

   * - Open flows on a link
     - Chance per frame
     - Forged matches at 1.49 million frames a second
   * - 1,000
     - 7.0 x 10^-7
     - 1.0 a second, at flows the sender does not choose
   * - 65,536 (full table)
     - 4.6 x 10^-5
     - 68 a second
   * - one chosen flow
     - 7.0 x 10^-10
     - one in 16 minutes on average

The bound does not hold in these cases:

* The default key is public, so a sender that knows the image can craft
  matches until the host has written a random key.
* Two IPv6 addresses that fold to the same 32 bits hash alike under every
  key, so a forged IPv6 source folded onto an open flow's address matches it
  for certain.
* hash_word depends on its two operands through their xor only, so a UDP flow
  from lo xor 0x17 hashes exactly like the TCP flow from lo (6 xor 17 = 0x17)
  with the same hi and ports. It never matches, because its state belongs to
  the other protocol, but it holds the entry, and the other flow's opening
  frames are dropped with rule 11.
* Tabulation hashing is not a pseudorandom function. A sender that sees which
  of its frames pass learns xor relations between key words and can raise its
  chance. Writing a new key, with the tables cleared, ends what it has
  learned.

Faults
------

A program fault gives the fault verdict with rule 13, and so does a frame whose
engine is reset while it holds the frame. Egress drops a frame with the fault
verdict unless the host has set the link's bit in FAULT_ACTION, which is clear
after reset.
The model never produces a fault for a good frame, so a fault in the testbench
is always a mismatch unless the test caused it.

Counters
--------

Each verdict adds one packet and L bytes to the rule counters of its rule
number: counter 2r holds packets and counter 2r + 1 bytes, each 64 bits. The
MAC counters count every frame by status.
