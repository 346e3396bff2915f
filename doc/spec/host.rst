Host port
=========

The host reaches every register of the device through a five-pin SPI slave.
Four modules carry an access from the pins to the register that it names:

* spi_slave (host_clk) turns each SPI transfer into one register access.
* host_registers (host_clk) holds the host_clk registers and the two PHY
  management masters, and passes every other access over a bridge into the
  clock domain of its register.
* core_registers (core_clk) reads the MAC, buffer and dispatch statistics.
* engine_registers (engine_clk) holds the program loader and reaches the rule
  tables, rule counters, policers, the flow and host tables in the SRAM, the
  hash key and the engine status.

The frame format of a transfer, the pin timing and the register map are in the
interface document (Interface, Host SPI protocol and Register map). This
section says how the design produces them.

SPI slave
---------

spi_sck, spi_cs_n and spi_mosi pass through one three-bit sync_bit in host_clk,
and the slave works only on the synchronized copies. A rising edge of spi_sck
is found by comparing the synchronized value with its value one cycle earlier,
two to three host_clk cycles after the edge at the pin. spi_mosi is delayed by
the same two flops, so the bit taken at a detected edge is the one that was on
the pin at the real edge.

The slave counts the rising edges from the fall of spi_cs_n. At the 8th edge it
decodes the command, at the 24th it has the address, and then:

* For a read (0x02), the access is issued at once. At the 32nd edge, which is
  the last edge of the turnaround byte, the slave loads the 40-bit reply of
  status byte and data. If access_done has come by then, the reply carries
  access_status and access_read_data. Otherwise it is status 0x02 with zero
  data.
* For a write (0x01), the access is issued at the 56th edge, when the data is
  complete. A transfer that ends earlier writes nothing.

Any other command is ignored until spi_cs_n rises. Edges after the last data
bit are ignored, and spi_miso is 0 outside the status and data bits of a read.

spi_miso is a register that is loaded in the cycle after each detected rising
edge with the bit for the next edge. It changes two to three host_clk cycles
after the rising edge at the pin, plus the output delay, so the host sees each
bit for a whole SCK period less that delay. Over the reference tolerance of
100 ppm the change comes 39.99 to 60.01 ns after the edge. At 6.25 MHz this
leaves the host about 100 ns of setup and 39.99 ns of hold before output
delays. The slave thus moves spi_miso while
spi_sck is still high, half a period before the usual mode-0 change, which a
mode-0 host that samples on the rising edge accepts.

The slave keeps one access out at a time. An access that is captured while the
previous one is still out waits in a pending register and is issued when
access_done arrives. A read that is still pending when its reply is due is
dropped and never performed, so a late read has no side effect unless it had
already been issued. An issued read always completes, and its late answer is
discarded. Its side effects stand: reading STATUS clears bit 0, and reading the
low word of a rule counter latches the high word.

The read deadline of the interface document follows from this. The read is
issued after the 24th edge and its reply is decided at the 32nd, eight SCK
periods later, and the issue register and the reply register take one host_clk
cycle each. Every register of the map answers well inside the deadline (see
the latencies below), so status 0x02 comes only from SRAM_DATA while its SRAM
access runs, from an access that waits for a bridge reopening after a domain
reset, or from an SCK faster than the interface allows.

A host domain reset abandons the transfer in progress and the access that is
out. After the reset the slave waits for spi_cs_n high before it counts edges
again, so it never joins a transfer in the middle.

Register bus
------------

host_registers decodes each access. The host_clk registers answer in the next
cycle. An access to another domain is held on the request of its bridge until
the bridge takes it, and it is answered when the bridge reports done. Each
bridge is a sync_handshake with 49 request bits (write, address and data) and
34 response bits (error, not ready and read data) (Clock-crossing library,
sync_handshake). The register block at the far end sees this bus:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - bus_start
     - 1
     - One cycle at the start of each access
   * - bus_write, bus_address, bus_write_data
     - 1, 16, 32
     - Held from bus_start until the next access
   * - bus_done
     - 1
     - One cycle, any number of cycles after bus_start
   * - bus_read_data
     - 32
     - Valid with bus_done
   * - bus_not_ready
     - 1
     - With bus_done, status 2. Set only by SRAM_DATA in engine_clk.
   * - bus_error
     - 1
     - With bus_done, status 1. The access was refused or failed in the
       domain. Set only in engine_clk, and 0 in core_clk.

bus_error is an addition to the bus that the other two flags could not express.
It marks a loader write made while an engine runs, an SRAM access refused or
failed, and a unit that did not answer.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Domain
   * - 0x0000 to 0x0002, 0x0004, 0x0005, 0x0007, 0x7100, 0x7101, 0x7200
     - host_clk
   * - 0x0100 to 0x02FF, and 0x0300 to 0x03FF with bits 3:1 not zero
     - core_clk
   * - 0x0003, 0x0006, 0x0300 to 0x03FF with bits 3:1 zero, 0x1000 to 0x70FF,
       0x7300 to 0x73FF
     - engine_clk
   * - Every other address
     - host_clk, reads as zero

The latencies below run from access_valid to access_done in host_clk cycles,
with all three clocks at their nominal rates. Each crossing can add one cycle
of its receiving clock, depending on the phase of the clocks.

.. list-table::
   :header-rows: 1

   * - Access
     - Latency (host_clk cycles)
   * - host_clk register, or an address that reads as zero
     - 1
   * - core_clk register
     - 8
   * - engine_clk register held in engine_registers
     - 9
   * - Rule table read
     - 12
   * - Policer read, rule counter read or clear
     - 9 plus 0.625 for each engine_clk cycle that the unit takes to answer
   * - Domain in reset
     - 3

Resets and failed accesses
--------------------------

No register block accepts an access while the logic behind it is in reset. The
bridge of a domain that is in reset ends the access at once with source_error,
and the host sees status 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Read
     - Write
   * - Domain up
     - Data, status 0
     - Applied
   * - core_clk or engine_clk domain in reset
     - Status 1, data 0
     - Discarded
   * - Domain reset while the access is in it
     - Status 1, data 0
     - Status 1. The write may or may not have been applied, because an
       access that has started in the domain runs to its end.
   * - Domain leaving reset
     - Status 1 until the bridge has reopened, about 6 cycles of the slower
       clock after the domain reset ends, then performed as usual
     - As for a read
   * - host_clk domain reset
     - The transfer is abandoned and nothing is returned
     - As for a read
   * - SRAM domain in reset or draining
     - Engine registers answer as usual. An SRAM access already started waits
       until the SRAM is back, so SRAM_DATA reads give status 2.
     - As for a read

Every access that ends with status 1, read or write, sets bit 0 of STATUS. The
bit stays set until STATUS is read, so after a batch of writes you can read
STATUS once to learn whether any of them was lost.

host_registers has two resets. host_reset clears the transfer state,
INTERRUPT_STATUS and STATUS bit 0. host_power_reset, which comes only at
power-up, a board reset and a PLL lock loss, clears CONTROL, FAULT_ACTION and
INTERRUPT_ENABLE, so a host domain reset that you request leaves the links and
engines as they were. CONTROL bit 15 is the exception. It drives
reset_request_host and is cleared by the host_reset that it causes, because you
could never write it back to 0 yourself. It reads as 0 once the reset has
ended.

host_clk registers
------------------

The configuration outputs of host_registers are copies of CONTROL and
FAULT_ACTION, and each is brought into the domain that uses it by a sync_bit in
the top level.

.. list-table::
   :header-rows: 1

   * - Output
     - Source
     - Used in
   * - link_enable[3:0]
     - CONTROL bits 3:0
     - osc_clk, watchdog
   * - link_bypass[3:0]
     - CONTROL bits 7:4
     - core_clk, header dispatch
   * - engine_halt[3:0]
     - CONTROL bits 11:8
     - engine_clk, descriptor gate and engine_registers
   * - reset_request_core, _engine, _sram, _host
     - CONTROL bits 12 to 15
     - clock_reset, which synchronizes them itself
   * - phy_reset_n[1:0]
     - Inverse of CONTROL bits 17:16, registered, 0 while host_power_reset is
       high
     - Pins, left and right
   * - fault_forward[3:0]
     - FAULT_ACTION bits 3:0
     - core_clk, egress

A write of MDIO (0x7100 left, 0x7101 right) starts a management frame on that
side when its master is idle. The fields are held in registers for the whole
frame. A write while the master is busy is ignored. The management frame and
the MDC timing are those of the mdio_master unit. A read of MDIO returns the
data of the last management read in bits 15:0, its turnaround error in bit 30
and busy in bit 31. The turnaround error is 1 when the PHY left the second
turnaround bit of that read high, and you must then discard the data. A read
of an absent PHY finds MDIO at its pull-up, so it returns 0xFFFF with bit 30
set. The bit keeps its value through writes until the next read ends.

The SPI pins are sampled by the input registers of their I/O cells, which are
the first synchronizer stage, and spi_miso leaves from the output register of
its I/O cell, so the SPI timing of the interface document is the same as with
fabric registers. These pins and MDIO are synchronized inside spi_slave and
mdio_master, not by sync_bit, because the first stage of each is the input
register of its pin. Set the parameter IO_REGISTERS of both units to 0 for a
run without pads.

An interrupt source sets its bit of INTERRUPT_STATUS, and a write of 1 clears
it. A set in the same cycle as a clear wins. host_irq_n is registered and is
low while any bit is set in both INTERRUPT_STATUS and INTERRUPT_ENABLE.

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
     - Event
   * - 0
     - counter_error_event
     - A pulse brought from engine_registers by sync_pulse, one for each
       double-bit error of the rule counters
   * - 1
     - watchdog_trip
     - Rising edge of the trip level, synchronized from osc_clk
   * - 2
     - engine_fault_event
     - A pulse brought from engine_registers by sync_pulse, when the fault
       count of any engine has changed
   * - 3
     - rx_clock_present[7:0]
     - Falling edge of any bit, synchronized from core_clk

The edge detectors start from 0 after host_reset, so a watchdog trip that is
already latched is reported when the host domain leaves reset, and a receive
clock that was never present is not.

core_clk registers
------------------

core_registers drives one statistics select to all eight MACs
(mac_stat_select) and one to all four links (link_stat_select, which port_pair
passes to both packet buffers and to header dispatch). In the cycle after
bus_start it sets the select for the counter named by the address, and a
one-hot pick of the unit to read. The top level registers the selects at every
port and link and registers every statistics value on its way back, so the
values are steady two cycles later. The cycle after that, each link ORs the
values of its picked units into a register, and the cycle after that the four
link registers are ORed into bus_read_data. bus_done comes five cycles after
bus_start. A select of 15 for the MACs and 3 for the links reads zero and is
used when no counter of that kind is addressed.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x0100 + 16k + n, n = 0 to 9
     - MAC counter n of port k (MAC, Counters)
   * - 0x0200 + 16k + n, n = 0 and 1
     - Packet buffer statistic n of port k
   * - 0x0302 + 16e + m, m = 0 to 2
     - Header dispatch statistic m of link e (stale verdicts, faulted frames,
       bypassed frames)

Every other address in the core_clk range reads as zero. Writes are ignored.
The counters restart at zero with a core reset.

engine_clk registers
--------------------

engine_registers answers its own registers two cycles after bus_start. An
access to the rule tables, rule counters or policers is passed to the unit,
and bus_done comes two cycles after the unit's answer. A unit that has not
answered 63 cycles after the access was handed to it ends the access with
bus_error, so a faulty unit cannot stop the host port. Its answer, if it comes
later, is ignored.

HALTED bit e is 1 when engine_halt[e] has been 1 for seven engine_clk cycles
and context_busy of engine e is zero. The seven cycles cover a descriptor that
the engine took just before the gate closed, which shows in context_busy two
cycles after it was taken. The top level must gate desc_valid of engine e with
the same synchronized engine_halt[e] that engine_registers receives.

The rule tables take a one-cycle host_write or host_read strobe, and a read
answers with host_read_valid three cycles later (Rule tables and SRAM
controller, Rule tables).

A read of the low word of rule counter i (even address) sends a read of counter
index i to the counter unit with host_valid, which is held until host_ready.
The low half of the value is returned and the high half is kept in a register.
A read of the high word (odd address) returns that register without an access,
so it belongs to the low word read last, of any counter. The register is
cleared by an engine reset. A write of the low word sends a clear. A write of
the high word is ignored.

A read of a policer field sends one host_valid cycle and returns the data with
host_done. A write sends one host_valid cycle with host_write and is answered
without waiting, because the policer unit applies it when it takes it.

A write of HASH_KEY 0x7300 + 16n + i drives hash_key_write for one cycle, with
hash_key_address = 16n + i and the data, to all four engines at once. A read
returns zero.

COUNTER_ECC and the engine status words are read from the counter unit's ECC
outputs and from each engine's context_busy and fault_count.

engine_registers sends two events to host_clk, counter_error_event for every
ecc_double pulse and engine_fault_event when bit 0 of any engine's fault_count
changes (an engine adds at most one fault a cycle). Each is a one-cycle pulse
for sync_pulse, and two pulses of one kind are at least eight engine_clk cycles
apart, because sync_pulse can lose a toggle that follows another within two
host_clk cycles. An event that comes within the gap is held and sent after it.
The source_reset of both sync_pulse crossings must be engine_power_reset, not
engine_reset, because a source reset with the toggle at 1 makes a false pulse.

Program loader
--------------

The loader assembles a 144-bit control store word from LOADER 0x1001 to 0x1005
and the word address from 0x1000. Writing 0x1005 commits the word, and in the
next cycle store_write writes it into port A of both control stores, if every
bit of HALTED is 1. Otherwise the write is discarded and answered with status 1,
which sets STATUS bit 0. The address and the lower four parts are kept after a
commit, so a word that differs only in some parts needs only those parts and
0x1005.

To load a program:

1. Set the bypass bits of CONTROL (bits 7:4) for every link.
2. Set the halt bits (bits 11:8) in the same or a later write.
3. Read HALTED until it reads 0xF.
4. For each word, write 0x1000 with the word address, then 0x1001 to 0x1005.
5. Read STATUS and check that bit 0 is 0, which shows that no word was
   discarded.
6. Clear the halt bits, then the bypass bits.

Frames that arrive while the engines are halted wait in the rings, or are
forwarded unclassified if their link is in bypass, so you must set the bypass
bits first.

SRAM access
-----------

The host reaches the flow and host tables of link e through the lock table of
engine e, where e is bits 18:17 of SRAM_ADDRESS and bits 16:0 are the offset in
the link region (Flow locks, Host requester). engine_registers runs one SRAM
access at a time, and answers the register write that starts it at once.

.. list-table::
   :header-rows: 1

   * - Start
     - Offset
     - Operations sent to the lock table
   * - Write of SRAM_ADDRESS (starts a read)
     - 0 to 64K - 1, flow table
     - FLOCK of the offset, then END once the word has been answered
   * - Write of SRAM_ADDRESS (starts a read)
     - 64K to 128K - 1, host table
     - SREAD of the offset
   * - Write of SRAM_DATA (starts a write)
     - 0 to 64K - 1, flow table
     - FLOCK of the offset, then SWRITE of the data once the lock is granted
   * - Write of SRAM_DATA (starts a write)
     - 64K to 128K - 1, host table
     - SREAD of the offset, then SWRITE of the data without a lock once the
       word has been answered. The lock table writes the word of the host's
       last SREAD. Host-table words are never locked, and a FLOCK would match
       the flow entry with the same low 16 bits.

The operation value carries the 17-bit offset in bits 16:0. Each operation is
held on host_lock_valid of engine e until host_lock_ready. The next operation
is sent in the cycle after the answer. A write is complete when
host_lock_write_done shows that its SRAM write has entered the request queue.

.. list-table::
   :header-rows: 1

   * - State of the access
     - Read of SRAM_DATA
     - Write of SRAM_ADDRESS or SRAM_DATA
   * - Running
     - Status 2
     - Refused with status 1, nothing is started
   * - Read complete
     - The word, status 0
     - Starts a new access
   * - Write complete
     - The data written, status 0
     - Starts a new access
   * - Failed (SRAM error or reset), or lost in an engine reset
     - Status 1
     - Starts a new access

A failed FLOCK still holds the lock, so the END is sent before the access is
marked failed. SRAM_ADDRESS reads back the address last written.

To read a word, write SRAM_ADDRESS and then read SRAM_DATA until the status is
not 2. To write a word, write SRAM_ADDRESS, read SRAM_DATA until the status is
not 2, write SRAM_DATA, and read SRAM_DATA until the status is not 2 to learn
that the write is queued. An access normally completes in less than 1 us,
which is shorter than one SPI transfer at the highest SCK rate, so each wait is
usually one read. While the SRAM clear runs (STATUS bit 4), an access waits
for the clear, which takes 5.24 ms.

Start-up
--------

After power-up the links are in bypass and the hash key is the public default
(Microcode engine, ALU). Before you enable the links:

1. Read STATUS until bit 4 is 0, which shows that the SRAM clear has finished.
2. Write a random key to all 128 words of HASH_KEY.
3. Clear the flow and host tables and write the host table entries again,
   because entries are indexed and signed with the key. After power-up the
   SRAM clear has emptied both tables, so only the host entries are needed.
4. Load the rule tables and configure the policers.
5. Set the link enable bits of CONTROL and clear the bypass bits.

Requests that meet
------------------

The outcomes are listed in the interface document (Interface, Requests that
meet). They follow from these rules of the design:

* A host access to the rule tables takes the table memory for one cycle
  instead of a lookup, so a lookup sees the whole word before or after a host
  write.
* A host read or clear of a rule counter is one operation of the counter
  pipeline, arbitrated with the links' updates, and it takes the newest value
  in flight like an update does. The high word is latched from the same value
  as the low word.
* A host access to a flow entry is a FLOCK and waits for the lock like a
  context. The host holds the lock for a few cycles only, because it sends its
  second operation in the cycle after the answer.
* The loader writes a control store only while every engine is halted and
  drained. An engine fetches only while a context holds a frame, so no fetch
  can meet a loader write.
* A host access to a policer is one operation of the policer unit, applied
  between two updates, never inside one.
* A HASH_KEY write changes one table word of every engine in the same cycle. A
  frame hashed across the change can use old and new words, which is why you
  change the key while the links are in bypass.

Ports
-----

spi_slave runs in host_clk.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - clk, reset
     - in
     - 1
     - host_clk and host_reset
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - 1
     - Pins, asynchronous
   * - spi_miso
     - out
     - 1
     - Pin, registered
   * - access_valid
     - out
     - 1
     - One cycle per access
   * - access_write, access_address, access_write_data
     - out
     - 1, 16, 32
     - Held from access_valid until the next access
   * - access_done
     - in
     - 1
     - One cycle, ends the access
   * - access_status, access_read_data
     - in
     - 2, 32
     - Valid with access_done. Status 0 ok, 1 failed, 2 not ready.

host_registers runs in host_clk, except the far ends of its bridges.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - clk, reset, power_reset
     - in
     - 1
     - host_clk, host_reset and host_power_reset
   * - access_*
     - in, out
     -
     - The access interface of spi_slave, from the other side
   * - pll_core_locked, pll_engine_locked, ref_clock_present, sram_clear_busy
     - in
     - 1
     - Levels synchronized into host_clk, for STATUS
   * - rx_clock_present, relay_energized
     - in
     - 8, 4
     - Levels synchronized into host_clk, for STATUS and the interrupts
   * - watchdog_cause, watchdog_trip
     - in
     - 4 x 4, 1
     - Watchdog outputs synchronized into host_clk
   * - counter_error_event, engine_fault_event
     - in
     - 1
     - Pulses in host_clk from sync_pulse
   * - link_enable, link_bypass, engine_halt, fault_forward
     - out
     - 4 each
     - Configuration levels
   * - reset_request_core, _engine, _sram, _host
     - out
     - 1
     - To clock_reset
   * - phy_reset_n
     - out
     - 2
     - Pins, bit 0 left and bit 1 right
   * - host_irq_n
     - out
     - 1
     - Pin, registered, active low
   * - phy_mdc, mdio_out, mdio_drive
     - out
     - 2 each
     - MDC pins, and the MDIO output value and enable for the tristate in
       the top level
   * - mdio_in
     - in
     - 2
     - MDIO pins
   * - core_clk, core_reset
     - in
     - 1
     - Far end of the core bridge
   * - core_bus_*
     - out, in
     -
     - The register bus in core_clk
   * - engine_clk, engine_reset
     - in
     - 1
     - Far end of the engine bridge
   * - engine_bus_*
     - out, in
     -
     - The register bus in engine_clk

core_registers runs in core_clk.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - clk, reset
     - in
     - 1
     - core_clk and core_reset
   * - bus_*
     - in, out
     -
     - The register bus
   * - mac_stat_select
     - out
     - 4
     - stat_select of all eight mac_counters
   * - mac_stat_value
     - in
     - 8 x 32
     - stat_value of each mac_counters, port k at index k
   * - link_stat_select
     - out
     - 2
     - stat_select of all four port_pair units
   * - buffer_stat
     - in
     - 8 x 32
     - buffer_stat of the port_pair units, port 2e + d at index 2e + d
   * - dispatch_stat
     - in
     - 4 x 32
     - dispatch_stat of each port_pair, link e at index e

engine_registers runs in engine_clk.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - clk, reset
     - in
     - 1
     - engine_clk and engine_reset
   * - bus_*
     - in, out
     -
     - The register bus
   * - halt_request
     - in
     - 4
     - engine_halt synchronized into engine_clk
   * - context_busy, fault_count
     - in
     - 4 x 16 each
     - Status outputs of the engines
   * - store_write, store_address, store_data
     - out
     - 1, 10, 144
     - host_write, host_address and host_data of both control stores
   * - table_host_write, _read, _address, _data
     - out
     - 1, 1, 13, 32
     - Host port of rule_tables, one-cycle strobes
   * - table_host_read_valid, table_host_read_data
     - in
     - 1, 32
     - Host read answer of rule_tables
   * - counter_host_valid, _clear, _index
     - out
     - 1, 1, 12
     - Host request to rule_counters, valid held until counter_host_ready
   * - counter_host_ready, _done, _value
     - in
     - 1, 1, 64
     - Host answer of rule_counters
   * - counter_ecc_double, _double_index, _single_count, counter_update_overflow
     - in
     - 1, 12, 16, 1
     - ECC and queue status of rule_counters
   * - policer_host_valid, _write, _address, _write_data
     - out
     - 1, 1, 6, 32
     - Host request to policers, one cycle
   * - policer_host_done, policer_host_read_data
     - in
     - 1, 32
     - Host answer of policers
   * - host_lock_valid, _operation, _value
     - out
     - 4, 4 x 2, 4 x 32
     - Host lock requester of each engine
   * - host_lock_ready, _answer_valid, _answer_error, _answer_data,
       _write_done
     - in
     - 4, 4, 4, 4 x 32, 4
     - Host lock answers of each engine
   * - hash_key_write, hash_key_address, hash_key_data
     - out
     - 1, 7, 32
     - Hash key write, to all four engines
   * - counter_error_event, engine_fault_event
     - out
     - 1
     - Pulses for sync_pulse into host_clk

Testing
-------

The unit testbenches drive the pins with an SPI host at 6.25 MHz and at a low
rate, and check every register of the map against a model of the units behind
it. The cases that the design must pass are these:

* Each register read and written, with spi_miso sampled 15 ns before and 30 ns
  after each rising edge and required to be steady.
* A read whose unit answers after the deadline gives status 0x02 and zero
  data, and the next access is answered normally.
* A read transfer that follows a write still out is dropped (status 0x02)
  without an access.
* A transfer cut short before the end of the address, and one with an unknown
  command, leaves no access.
* Each domain in reset gives status 1 and sets STATUS bit 0, and a read of
  STATUS clears it.
* A loader commit with any engine busy or not halted is discarded, and one with
  all four halted writes both stores with the assembled word.
* SRAM reads of the flow and host tables, a flow write, a failed FLOCK and an
  access lost in an engine reset give the outcomes of the SRAM access table.
* A unit that never answers is ended with status 1 after the timeout.
* Each interrupt source sets its bit, host_irq_n follows the enable, and a
  write of 1 clears it.
* CONTROL bit 15 resets the host domain, clears itself and leaves the other
  CONTROL bits as they were.
