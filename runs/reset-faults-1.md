# Reset faults 1, four faults at the top-level ports and their mends

Four faults of the release 2.0 RTL (340e003) were driven at the top-level
ports: the PHY reset pins released through a board reset and a PLL lock loss,
MDC high phases of one host_clk cycle at a host domain reset, the power-up SRAM
clear ended early by a reset, and a frame counted both by its rule and as
faulted around an engine reset. Each got a test in the project's own benches,
which was run on the RTL of e8def28 (that of 340e003) and failed, and again on
the mended RTL of d4d6307, where it passed. The tests were written from the
specification and the fault descriptions, apart from the mend.

## Causes and mends

| Fault | Cause | Mend |
|---|---|---|
| phy_reset_n high through a board reset or lock loss | host_registers loaded the pin register with ones while host_power_reset was high | The register is loaded with zeros, so both PHY sides are held in reset |
| MDC high for 20 ns after a host reset | mdio_master cleared its phase counter and MDC in the first cycle of any reset | A high phase that a reset lands in runs its 10 cycles, then MDC rests low until the release |
| STATUS bit 4 at 0 with about 440,000 SRAM words unwritten | The power-up mark was dropped at the first release of the SRAM reset, so a later reset reloaded the clear request as 0 | The top level keeps the clear pending from configuration until a clear writes its last word |
| 92 counts for 91 frames around engine resets | The engine counted a verdict as it entered the verdict FIFO, which the engine reset then emptied while dispatch faulted the frame | Dispatch counts a verdict in the cycle it passes it to egress, through a count FIFO reset only at power-level resets |

The first version of the MDC mend took the level from the MDC register
itself. Synthesis then failed to pack that register into its I/O cell, because
an output register there cannot feed the fabric:

```
ERROR: Failed to pack flipflop 'host.management[1].master.mdc_register_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

The mend takes the level from the phase count instead, and holds the count at
the start of the low phase in reset, so the first rise after a release comes
at least 10 cycles later.

## Tests, before and after

| Test | e8def28 | d4d6307 |
|---|---|---|
| tb_host_port, phy_reset_n in power_reset | 510 passed, 39 failed | 549 passed |
| tb_mdio_master, reset at each of 20 MDC phases, 1 to 33 cycles | 70,475 passed, 49 failed | 70,498 passed |
| reset_power, board reset and ref_clk stop with CONTROL = 0x5 | 6 failed | 1,911 passed |
| mdio_resets, 24 host resets 1.0 to 1.4 us apart | 19 failed | 733 passed |
| clear_control, clear_board, clear_pll (SRAM_CLEAR = 1) | each failed at the first STATUS read | 3 of 3 pass, 2,578 checks |
| verdict_sweep_engine, 91 ACKs with an engine reset around each verdict | rule 30 35 + faulted 57 = 92 | 34 + 57 = 91, 34 sent |
| verdict_sweep_core, the same with core resets | rule 30 counts 13, dispatch applied 8 | 8 and 8 |
| reset_core, rule counts against applied verdicts | counter of rule 12 holds 7, 6 applied | pass |
| make test-top | 0 of 26 with the PHY reset check in every scenario | 28 of 28, 69,664 checks |

Lines from the failing runs:

```
FAIL at 1617410000 ns: MDC high for 20.0 ns, clause 22 asks for 160 ns
top_tb: ERROR at 194.414 us: phy_reset_n 3 after 4 host_clk cycles of host_power_reset, both must be low
[clear_control] top_tb: ERROR at 877.953 us: STATUS bit 4 reads 0 with 0 of 524288 SRAM words written since the SRAM domain left reset at 866.069 us, and 443379 words still hold their power-up contents
[verdict_sweep_engine] ERROR: rule 30 counts 35 ACKs and engine 0 faults 57, 92 counts for 91 ACKs
```

and from the passing ones:

```
6108.837 us: every SRAM word written since the SRAM domain left reset at 866.069 us
6123.201 us: STATUS bit 4 reads 0, 14.364 us after the last word of the clear
SRAM clear: 379 STATUS reads with bit 4 set and 2 with it clear, 1 SRAM resets during the clear and 1 after it
```

The clear scenarios need a second build of the bench with SRAM_CLEAR = 1.
Each simulates about 6.2 ms in 74 to 77 s, so CI runs clear_control only
(test-top-clear) and `make test-top-clear-all` runs all three. The engine
sweep's CONTROL writes take 9.3 us each on the SPI port, so its ACKs are 20 us
apart. The host resets of mdio_resets set CONTROL bit 15 in the register
itself, because a write through the port cannot come 1.0 us after the last.

## Found on the way, not mended

- At seeds other than the CI seed, every scenario failed at 4 ns on the
  header RAM order check, whose write strobe held a random start value before
  the first core_clk edge; the check now skips writes in core reset. With that
  gone, reset_core fails at some seeds ("core_clk register bridge 0: no
  transfer was offered in the first cycle after the core reset") and
  relay_direction at others ("engine 0 gives no verdict after the core
  reset"), on the release RTL as well as on the mended one, and which seed
  fails moves with the RTL and the bench. The first was not examined. In the
  second the check counts a link's verdicts from 2 us after the reset to the
  end of the run, and the scenario's mixed traffic at 10 % load gives a link
  only a few frames in that time; that is the likely cause, not a shown one.
- MDC is host_clk / 20, exactly the 400 ns minimum period of clause 22, so a
  reference clock above nominal gives a period up to 40 ps short at
  +100 ppm. The bench scales each period to the nominal reference.
