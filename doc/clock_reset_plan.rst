Clock and reset plan
====================

The 25 MHz board reference on ref_clk feeds two EHXPLLL blocks. PLL A makes
core_clk, tx_shift_clk, host_clk and sram_clk, and PLL B makes engine_clk alone.
The on-chip oscillator (OSCG) gives osc_clk, which keeps the watchdog and the
reset sequencer running when the reference or a PLL has stopped. Each PHY
drives its own receive clock, rx_clk[k], into a PCLKT ball. Every one of these
clocks is its own domain, and clock_reset (``rtl/top/clock_reset.sv``) gives
each domain one reset that is asserted and released at a rising edge of that
domain's own clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and setting
   * - osc_clk
     - 2.42 MHz nominal
     - OSCG, DIV 128
   * - core_clk
     - 125 MHz
     - PLL A CLKOP, CLKOP_DIV 4, CPHASE 3
   * - tx_shift_clk
     - 125 MHz, 90 degrees after core_clk
     - PLL A CLKOS, CLKOS_DIV 4, CPHASE 4
   * - host_clk
     - 50 MHz
     - PLL A CLKOS2, CLKOS2_DIV 10, CPHASE 9
   * - sram_clk
     - 100 MHz
     - PLL A CLKOS3, CLKOS3_DIV 5, CPHASE 4
   * - engine_clk
     - 80 MHz
     - PLL B CLKOP, CLKOP_DIV 8, CPHASE 7
   * - rx_clk[7:0]
     - 125 MHz from the link partner
     - PHY RXC on PCLKT7_0 to PCLKT3_1

The dividers and VCO margins are derived in the specification (Budgets,
Clocks). CPHASE counts VCO cycles and is DIV - 1 for zero phase. At the 500 MHz
VCO of PLL A one extra cycle is 2 ns, which is 90 degrees at 125 MHz, so
tx_shift_clk has CPHASE 4. The loop filter settings (ICP_CURRENT 12,
LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are written as
attributes on the EHXPLLL instance, because nextpnr reads them only from
attributes and writes zero, a charge pump with no current, when they are
missing.

nextpnr derives the constraint of every PLL output from the FREQUENCY of
ref_clk in the constraint file, and that of osc_clk from the OSCG divider, so
the constraint file needs FREQUENCY only on ref_clk and on the eight rgmii_rxc
ports. You can see the derived figures in the nextpnr log ("Derived frequency
constraint").

The OSCG runs at a nominal 310 MHz before its divider, which gives 2.42 MHz
(413 ns). Its tolerance could not be confirmed from the device data sheet, so
every time derived from osc_clk in this document and in the watchdog takes it
as plus or minus 15 %, which is 2.06 to 2.79 MHz (486 to 359 ns). This is an
assumed figure and must be checked against the ECP5 data sheet before release.

The skeleton top level promotes 13 clocks to the global network: core_clk,
engine_clk, host_clk, sram_clk, osc_clk and the eight receive clocks.
tx_shift_clk joins them when the transmit cells are instantiated, and ref_clk
drives only the three flops of its presence monitor, which nextpnr leaves on
local routing.

Device wrappers
---------------

Vendor primitives appear only in the wrappers of ``rtl/ecp5``. Simulation uses
the models of the same names in ``sim/models`` instead.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Primitive
     - Timing seen at the ports
   * - ddr_input
     - IDDRX1F per bit
     - q_rise is the pad sampled at rising edge n and q_fall the pad sampled at
       the falling edge after it. Both change together at rising edge n + 1.
   * - ddr_output
     - ODDRX1F per bit
     - d_rise and d_fall taken at rising edge n drive the pad in the high and
       then the low half of the cycle that starts at edge n + 2.
   * - sram_clock_out
     - ODDRX1F with D0 = 0 and D1 = 1
     - The pad carries clk inverted.
   * - pll_core, pll_engine
     - EHXPLLL
     - locked follows the LOCK output.
   * - oscillator
     - OSCG
     - osc_clk as given under Clocks.
   * - power_on
     - none
     - reset is high for the first two edges after configuration.

The IDDRX1F and ODDRX1F timing is taken from the behaviour of these cells in
the Lattice ECP5 simulation library (IDDRX1F and ODDRX1F models), which the
models in ``sim/models`` reproduce. power_on relies on every flop being zero
when configuration ends. Its model starts from zero in the same way, so a
four-state simulation starts from a defined state.

You can steer the clock models from a testbench. Each control is set from a
plusarg at time zero and can be changed later by a hierarchical write to the
variable.

.. list-table::
   :header-rows: 1

   * - Model
     - Variable and plusarg
     - Effect
   * - pll_core
     - ppm, +pll_core_ppm=N
     - All four outputs run N ppm fast (negative for slow).
   * - pll_core
     - stopped, +pll_core_stop
     - All four outputs stop low.
   * - pll_engine
     - ppm, +pll_engine_ppm=N, stopped, +pll_engine_stop
     - As for pll_core.
   * - oscillator
     - percent, +osc_percent=N, stopped, +osc_stop
     - osc_clk runs N % fast, or stops low.

Both PLL models raise locked after LOCK_EDGES reference edges (parameter,
250 by default) and drop it when the reference has had no rising edge for
LOSS_NS (parameter, 200 ns by default). Their outputs keep running while the
reference is stopped, as a free-running VCO does.

Ports of clock_reset
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - osc_clk, ref_clk, core_clk, engine_clk, sram_clk, host_clk, rx_clk[7:0]
     - in
     - 
     - Domain clocks
   * - board_reset_n
     - in
     - asynchronous
     - Board reset, low active
   * - pll_core_locked, pll_engine_locked
     - in
     - asynchronous
     - PLL lock outputs
   * - reset_request_core, reset_request_engine, reset_request_sram,
       reset_request_host
     - in
     - host_clk
     - 1 holds that domain in reset
   * - sram_drain_done
     - in
     - sram_clk
     - The SRAM controller has drained
   * - osc_reset, core_reset, engine_reset, sram_reset, host_reset
     - out
     - own clock
     - Domain resets, high active
   * - core_power_reset, engine_power_reset, host_power_reset
     - out
     - core_clk, engine_clk, host_clk
     - Power-level resets, asserted from power-up, board reset and PLL lock
       loss only, never by a host request. core_power_reset resets the write
       side of the count FIFOs, engine_power_reset the rule counters and the
       read side of the count FIFOs, and host_power_reset the host
       configuration registers and the phy_reset_n registers.
   * - rx_reset[7:0]
     - out
     - rx_clk[k]
     - Receive domain resets
   * - rx_clock_present[7:0]
     - out
     - core_clk
     - rx_clk[k] is running steadily
   * - sram_drain_request
     - out
     - sram_clk
     - Asks the SRAM controller to drain before sram_reset
   * - pll_locked_osc
     - out
     - osc_clk
     - Both PLLs report lock
   * - ref_clock_present_osc
     - out
     - osc_clk
     - ref_clk is running

Power-up
--------

Every flop of the device is zero when configuration ends. clock_reset keeps
the released state of each domain as a running flag rather than as a reset
flag, so this state holds every domain in reset. The sequence is then:

.. list-table::
   :header-rows: 1

   * - Step
     - Counted in
     - Edge
     - Nominal time
   * - power_on releases
     - osc_clk
     - 2
     - 0.8 us
   * - osc_reset falls
     - osc_clk
     - 19
     - 7.8 us
   * - Both PLLs report lock and board_reset_n is high, whichever is later
     - 
     - 
     - 
   * - The PLL domains are enabled after 64 cycles of steady lock
     - osc_clk, from that point
     - 67
     - 27.7 us
   * - core_reset, engine_reset, sram_reset, host_reset and the power-level
       resets fall
     - own clock, from the enable
     - 19
     - 0.15 to 0.38 us
   * - The receive monitors leave reset
     - core_clk, from the enable
     - 19
     - 0.15 us
   * - rx_clock_present[k] rises after 64 toggles of the monitor loop
     - rx_clk[k], from the monitor start
     - at least 192
     - 2.6 us
   * - rx_reset[k] falls
     - rx_clk[k], from rx_clock_present[k]
     - 19
     - 0.15 us

An edge count from a signal in another clock starts at the first edge of the
counting clock after that signal changes. Each count of 19 is two synchronizer
stages, HOLD_CYCLES (16) and the reset register. The osc_clk figures stretch by
the oscillator tolerance, so the PLL domains are enabled 24 to 33 us after the
later of lock and board_reset_n. A receive domain whose clock has not started
stays in reset. In a four-state simulation its rx_reset is unknown until the
first edge of its clock, because its register has had no edge.

Receive clock monitor
---------------------

Each monitor is a loop between rx_clk[k] and core_clk. The receive side flips a
toggle to the inverse of the echo it gets back through two synchronizer
stages, and the core side echoes every change of the toggle that it sees
through two stages of its own. The receive side therefore needs no reset, and a
stopped rx_clk freezes the toggle. Each flip of the toggle takes at least three
rx_clk edges.

The monitor declares the clock lost when it has seen no flip for 256 core_clk
cycles (RX_TIMEOUT_CYCLES), which is 2.048 us. While the clock runs, the core
side sees a flip at most 3 rx_clk periods plus 3 core_clk periods after the one
before. That is 48 ns at 125 MHz and 1.22 us for the 2.5 MHz RXC of a link that
trains at 10 Mb/s, so the timeout is 1.67 times the longest normal gap even
then. rx_clock_present[k] falls 2.0 to 2.1 us after the last rx_clk[k] edge.

When the clock comes back, rx_reset[k] rises at its third edge, because the
reset register needs an edge to change. The receive logic therefore runs for
three edges with the state it had when the clock stopped. The monitor then
counts 64 flips (RX_STEADY_TOGGLES), at least 192 rx_clk edges, before it
raises rx_clock_present[k] again, and rx_reset[k] falls 19 edges after that. A
timeout during the count starts it again. No other port's reset or presence
flag moves.

Host resets
-----------

reset_request_core, reset_request_engine, reset_request_sram and
reset_request_host are levels in host_clk. A domain's reset rises at the third
edge of the domain's clock after its request rises, stays high while the
request is high, and falls 19 edges after the request falls, so a reset is at
least 17 cycles wide. A host reset of the host domain clears its own request,
which gives a host_reset pulse of 20 host_clk cycles. A host reset of the core
domain does not touch the receive domains, because their monitors run under a
reset of their own.

The engine domain drains its SRAM requests before it resets, and a core reset
takes the engine domain with it. The drain request is therefore the OR of
reset_request_engine and reset_request_core, which is registered in host_clk
before it crosses into sram_clk, because the OR of two registers can glitch.
An engine or core request thus starts its drain one host_clk cycle later than
the other requests start their resets.

SRAM drain
----------

The SRAM domain keeps running while its controller drains. The sequence for a
host request or a PLL lock loss is:

.. list-table::
   :header-rows: 1

   * - sram_clk edge
     - Event
   * - 3 after the cause
     - sram_drain_request rises. sram_reset stays low.
   * - d
     - The controller raises sram_drain_done once it has drained.
   * - d + 1
     - sram_reset rises and sram_drain_request falls.
   * - 64 after sram_drain_request
     - sram_reset rises without sram_drain_done (timeout), and
       sram_drain_request falls.

The drain stops new requests, finishes the accepted operations, of which a
write's data follows its address by two edges, and holds CE_n deselected for
three cycles. This takes well under 16 cycles, so a timeout of 64 cycles
(640 ns) leaves four times that and is reached only by a controller that is
stuck. A drain once started always ends in a reset, even if the request falls
meanwhile. The SRAM domain skips the drain only at power-up, before it has run.

The controller takes sram_reset through a registered copy beside it, so it
enters and leaves reset one sram_clk cycle after sram_reset. The drain has
ended by then. power_up_osc (first_start) crosses into sram_clk through a
sync_bit and sets the clear-pending mark that the specification describes
(Rule tables and SRAM controller, SRAM clear). No reset clears the mark, so
every SRAM reset that ends before the clear has written every word starts the
clear again.

Lock loss and board reset
-------------------------

The PLL domains are disabled at the third osc_clk edge after either PLL drops
lock, which is within 1.5 us. core_reset, engine_reset and host_reset rise at
the third edge of their own clocks after that, and the SRAM domain drains
first. A domain whose clock has stopped cannot change its reset until the
clock runs again, and then its reset rises at the third edge. The receive
domains are not reset by a lock loss, as the specification requires
(Resets, Reset of one domain alone). After lock returns, the PLL domains start
again as at power-up.

A low board_reset_n disables the PLL domains at the third osc_clk edge and
restarts the PLL and receive domains as at power-up, with the SRAM drain. The
osc_clk domain is reset only at power-up, so the watchdog keeps running through
a board reset.

The power-level resets core_power_reset, engine_power_reset and
host_power_reset have no request input and follow the PLL domain enable alone.
They rise with the other PLL domain resets at a lock loss or a board reset and
fall with them, and no host request moves them.

Watchdog status
---------------

pll_locked_osc is both lock outputs, synchronized and registered in osc_clk,
and follows them within three osc_clk edges. ref_clock_present_osc comes from
a monitor of the same kind as the receive monitors, with ref_clk watched from
osc_clk, a timeout of 16 osc_clk cycles and 8 flips to return. It falls 13 to
20 osc_clk periods after the last ref_clk edge, which is 4.7 to 9.7 us over the
oscillator tolerance.

Verification
------------

``make test-clock-reset`` runs the unit testbench (``tb/unit/clock_reset``) in
Icarus, four-state, and in Verilator. It drives the PLL and oscillator models,
receive clocks offset from -100 to +75 ppm, a board reset, host requests and a
stand-in SRAM controller, and checks every edge count and time above.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - Power-up order, with port 7 started 20 us late
     - 25
   * - rx_clk[3] stopped and restarted
     - 8
   * - Host reset of the core, engine and host domains alone
     - 9
   * - Host reset of the SRAM domain, drained and timed out
     - 13
   * - Board reset
     - 6
   * - Reference stopped, with and without the PLL A outputs stopping
     - 20
   * - Every reset and status output changes only at a rising edge of its own
       clock
     - 24

Each simulator reports 108 passed, 0 failed. Three of the checks show that no host-requested reset moves engine_power_reset or host_power_reset, the resets of the rule counters and of the host configuration.

Limits
------

* The OSCG tolerance is assumed, as stated above.
* nextpnr-ecp5 0.11.1 checks hold after routing but sees no skew on global
  clocks, no fast corner and no crossing between unrelated clocks, so the
  flow's hold check covers what nextpnr reports and no more.
* A synchronous reset cannot assert while its clock is stopped. Logic in a
  domain whose clock restarts runs three edges with its old state.
