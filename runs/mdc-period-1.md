# MDC period with a fast reference

Release 2.0.1 (RTL of d4d6307) divided host_clk by 20 for MDC, high for 10
cycles and low for 10. At the nominal 50 MHz that is exactly the 400 ns
minimum period of IEEE 802.3 clause 22, so a reference inside its 100 ppm
tolerance but fast made every period short: 399.960 ns at +100 ppm, before
any PLL jitter. The top-level testbench scaled each MDC time to the nominal
reference before it compared it with clause 22, which hid the fault.

Commit 28703b4 divides host_clk by 22, high for 11 cycles and low for 11:
440 ns a period and 220 ns a phase at the nominal reference, 439.956 ns and
219.978 ns at +100 ppm. MDIO still changes one cycle after MDC falls and is
sampled as MDC rises, so the master now gives 10 cycles of setup and 12 of
hold, and a read bit is taken from a pin sample 20 cycles after the rise that
launched it. Nothing else in the RTL changed.

## Tests before and after

Commit 138263f compares every MDC phase at the pins with clause 22 without
scaling, adds the scenario mdio_fast_reference (reference 100 ppm fast,
management frames on both sides), runs the unit bench of mdio_master with
host_clk at 19.998 ns and checks the 22-cycle counts exactly. Each was run
with the mdio_master of d4d6307 put back and with that of 28703b4:

| Test | mdio_master of d4d6307 | mdio_master of 28703b4 |
|---|---|---|
| Unit bench (`make test-host`) | 48,796 passed, 39,098 failed | 87,229 passed, 0 failed |
| mdio_fast_reference, seed 29 | 1,763 passed, 2,696 failed | passes, 1,783 checks |
| The same, clause 22 checks alone | 2,678 failed, every period on both sides | none failed |
| mdio (+50 ppm), clause 22 checks alone | failed, periods of 399.980 ns | passes |
| reset_power (+30 ppm), clause 22 checks alone | failed, periods of 399.988 ns | passes |

The clause 22 checks alone were run from copies of the benches with their
cycle constants set back to 20, so that only the clause 22 comparison could
fail. The first failing lines on d4d6307:

```
FAIL at 789.921 ns: MDC period 399.960 ns, clause 22 asks for 400 ns
left MDC period 399.960 ns, under the 400 ns of clause 22
```

On 28703b4, `make test-top` passed 29 of 29 scenarios with 71,467 checks,
`make test-top-faults` caught 27 of 27 testbench and 18 of 18 design faults
(mdc_period first by the clause 22 check, a high phase of 50 ns), and
mdio_fast_reference and mdio_resets passed at seeds 3, 7 and 31. In
mdio_fast_reference host_clk measured +99.999 ppm and the shortest MDC period
was 439.956 ns on both sides. mdio_resets now spaces its 28 host resets 1.0
to 1.5 us apart and must meet all 22 phases.

## Other outputs bounded by a minimum time

Every top-level output was read against the standard or document that bounds
it, for a minimum that the design makes as a whole number of periods of a PLL
clock.

| Output | Bound | Made as | Result |
|---|---|---|---|
| phy_mdc | 160 ns high and low, 400 ns period (clause 22) | 20 host_clk cycles | Exactly at the minimum, mended as above |
| phy_mdio | 10 ns setup and hold (clause 22) | 10 and 12 host_clk cycles | Far above |
| spi_miso | 40 to 60 ns after a rising spi_sck (interface document, host SPI protocol) | 2 to 3 host_clk cycles | Exactly at both ends. The host needs 10 ns of hold, so the interface document now gives 39.99 to 60.01 ns, the window over the reference tolerance |
| sram_clk | The SRAM's minimum cycle time (part not chosen) | 100 MHz from PLL A | 100.01 MHz at +100 ppm. The interface timing section now assumes a part rated for 166 MHz (6.0 ns) and the budget checks the period against it |
| rgmii_txc | 7.2 ns minimum period (RGMII 2.0) | 125 MHz from PLL A | 7.999 ns at +100 ppm |
| rgmii_txd, rgmii_tx_ctl | 1.2 ns setup and hold at the FPGA pins (RGMII 2.0) | One VCO cycle, 2.0 ns, less the errors | 0.30 ns in hand, now taken with the VCO 100 ppm fast |
| Transmit gap | 96 bit times (IEEE 802.3 clause 4) | 12 TXC cycles | Counted in the bit times of the sending clock, as the standard counts it |
| phy_reset_n, relay_drive, host_irq_n, fault_n | No minimum from a PLL count | Levels, or osc_clk counts | Not affected |

The interface budget script (`tools/pins/io_budget.py`) now takes every
period with the reference 100 ppm off in the direction that reduces the
margin, and derives the MDIO figures from the MDC cycle counts. Its test was
seen to fail on the old script: with the nominal periods, an SRAM part rated
for exactly 100 MHz and a host hold of exactly two host_clk periods both
passed at 0.000 ns.

## Not checked

The PLL's own period jitter is not modelled in any testbench. At +100 ppm
the 440 ns period leaves about 40 ns for it against clause 22, and each phase
about 60 ns. Place and route, the interface budgets and the
gate-level run of the new RTL are in runs/pnr-15.md and runs/gate-6.md.
