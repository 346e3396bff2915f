Unit interfaces
===============

The units meet at the interfaces below. All of them are valid and ready
streams unless a row says otherwise. A transfer happens in a cycle where valid
and ready are both 1. A response interface without ready must be accepted in
the cycle it is valid. Multi-bit fields are packed into one vector in the bit
positions given, and unused bits are zero.

MAC to packet buffer
--------------------

One stream per port in core_clk, with no ready. mac_receive presents
frame_word_valid with a 32-bit big-endian data word, then one frame_end pulse
with frame_status (3 bits), frame_length (11 bits) and frame_length_agrees,
which is 1 when the length matches the data words. Status 0 is good. The
packet buffer stores only good frames whose length agrees. A frame that does not fit in the ring
is discarded and counted as a buffer overflow drop. Frames that are discarded
here never reach dispatch.

Packet buffer
-------------

Each port owns a ring of 4,096 words of 36 bits. A stored frame is one
descriptor word followed by its data words. The descriptor holds the length in
bits 10:0 and bits 21:0 of the arrival stamp in bits 32:11. The arrival stamp
is the core_clk cycle count at the frame_end pulse. The ring has one write port
(the MAC side) and one read port shared by dispatch and egress. A read returns
its word two cycles after the grant, from the block RAM output register.

Dispatch to engine
------------------

Dispatch serves both rings of a link and owns the free slot list of that
link's engine. A frame is dispatched when a slot is free and fewer than 32
frames of its port wait between dispatch and egress. Dispatch copies the first
126 bytes of the frame (all of a shorter frame) behind two zero bytes into the
slot, parses the frame as the classification section states, and sends the
descriptor.

Header RAM write port, core_clk, in the engine:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - header_write
     - 1
     - Write strobe
   * - header_address
     - 9
     - Slot in bits 8:5, word in bits 4:0
   * - header_data
     - 32
     - Slot bytes 4 x word to 4 x word + 3, the lowest address in bits 31:24

Descriptor, 104 bits, through an asynchronous FIFO from core_clk to
engine_clk:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - slot, which is also the context
   * - 4
     - port in link
   * - 10:5
     - sequence number of the frame on its port, modulo 64
   * - 21:11
     - frame length L
   * - 53:22
     - arrival stamp, 32 bits
   * - 58:54
     - class, bit 4 tagged
   * - 70:59
     - VLAN ID
   * - 78:71
     - IP protocol
   * - 89:79
     - IP payload length
   * - 96:90
     - L3 base
   * - 103:97
     - L4 base

Dispatch extends the 22-bit stamp from the ring to 32 bits with its own
cycle counter, because every frame is dispatched within 2^21 cycles (16.7 ms)
of its arrival.

Verdict, 36 bits, through an asynchronous FIFO from engine_clk to core_clk:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - slot
   * - 4
     - port in link
   * - 10:5
     - sequence number
   * - 12:11
     - verdict: 0 forward, 1 drop, 2 fault
   * - 24:13
     - rule number
   * - 35:25
     - frame length L, for the rule counters

The slot is free again when its verdict reaches dispatch. Egress releases the
frames of each port in sequence order, so a verdict that arrives early waits.

Control store ports
-------------------

Each control store has two read ports in engine_clk. An engine drives
cs_address (10 bits) and cs_enable in its select cycle and receives cs_data
(144 bits) in the next cycle from the block RAM output. Port A is also the host
write port (host_write, host_address, host_data), used only while both engines
of the store are halted.

Rule table lookup
-----------------

Per engine, in engine_clk:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - table_request_valid, table_request_ready
     - 1
     - Handshake
   * - table_request_context
     - 4
     - Context to wake
   * - table_request_port
     - 1
     - Port in link of the frame
   * - table_request_table
     - 3
     - Table number
   * - table_request_key
     - 16
     - Key
   * - table_response_valid
     - 1
     - No ready
   * - table_response_context
     - 4
     - Context
   * - table_response_data
     - 32
     - R as the classification section states

Responses to one engine come back in request order.

SRAM requests
-------------

Per engine, in engine_clk. The controller places the request in the engine's
link region, address bits 18:17 being the engine number.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - sram_request_valid, sram_request_ready
     - 1
     - Handshake
   * - sram_request_write
     - 1
     - 1 for a write, which gets no response
   * - sram_request_address
     - 17
     - Bit 16 selects the host table, bits 15:0 the index
   * - sram_request_data
     - 32
     - Write data
   * - sram_request_tag
     - 4
     - Context of a read
   * - sram_response_valid
     - 1
     - No ready
   * - sram_response_tag
     - 4
     - Context
   * - sram_response_data
     - 32
     - Read data
   * - sram_response_error
     - 1
     - Parity error, or the request was ended by a reset

One engine's requests are performed in order and its responses return in
order. The controller writes byte parity into bits 35:32 of each SRAM word
(even parity of bytes 3 to 0) and checks it on every read.

Rule counters
-------------

Dispatch reports every verdict that it applies as count_valid, count_rule
(12 bits) and count_bytes (11 bits) in core_clk, with no ready, into the
link's count FIFO, an asynchronous FIFO from core_clk to engine_clk. It takes
no verdict while the FIFO's free count (count_free, 5 bits) shows too little
room. The read side of the FIFO passes one count per cycle to the link's
update port of the counter unit (update_valid, update_rule, update_bytes),
which has no ready.
