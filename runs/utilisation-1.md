# Utilisation per unit, whole image with every unit

`make utilisation` on the RTL of commit dec4774, the netlist that place and
route 7 routed. The table and `utilisation-baseline.json` beside this record
were written by tools/flow/unit_utilisation.py and copied here unchanged. The
baseline file is the one to pass as UTILISATION_BASELINE when the image moves
to grade 7, where no unit may grow by more than a tenth.

| Unit | Count | LUTs | Budget | Ratio | DPR16X4 | FF | DP16KD | Multipliers | Grade-7 limit |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| RGMII MAC with FIFOs and counters | 8 | 11,408 | 16,000 | 0.71 | 144 | 6,456 | 8 of 8 | 0 of 0 | 12,548 |
| 16 KB packet buffer and header dispatch | 8 | 7,197 | 4,800 | 1.50 | 24 | 3,880 | 64 of 64 | 0 of 0 | 7,916 |
| Microcode engine with context and header RAM | 4 | 22,543 | 18,000 | 1.25 | 952 | 12,168 | 12 of 12 | 0 of 0 | 24,797 |
| Control store, 1K x 144 | 2 | 22 | 800 | 0.03 | 0 | 0 | 16 of 16 | 0 of 0 | 24 |
| Rule tables, lookup, SRAM controller | 1 | 2,176 | 2,500 | 0.87 | 112 | 1,694 | 16 of 16 | 0 of 0 | 2,393 |
| Rule counters, 4K x 64 with ECC, policers | 1 | 3,111 | 3,000 | 1.04 | 74 | 1,847 | 16 of 16 | 0 of 0 | 3,422 |
| Verdict, bypass, egress scheduling | 4 | 3,275 | 3,200 | 1.02 | 16 | 2,216 | 0 of 0 | 0 of 0 | 3,602 |
| Host register bus, program loader | 1 | 1,847 | 1,500 | 1.23 | 0 | 1,800 | 0 of 0 | 0 of 0 | 2,031 |
| Clocks, resets and watchdog |  | 1,079 |  |  | 0 | 1,448 | 0 | 0 | 1,186 |
| Total | | 52,658 | | | 1,322 | 31,509 | 132 | 0 | |

LUTs count each LUT4 once, each CCU2C as two and each distributed RAM as six
LUT sites, which is how nextpnr's packer places them. The hierarchical sum is
4 % above the flattened netlist, because yosys cannot share logic or propagate
constants across module boundaries when the hierarchy is kept:

| Resource | Units | Flattened | Difference |
|---|---:|---:|---:|
| LUT4 | 36,008 | 34,353 | +4.8 % |
| CCU2C | 4,359 | 4,295 | +1.5 % |
| TRELLIS_DPR16X4 | 1,322 | 1,278 | +3.4 % |
| LUTs | 52,658 | 50,611 | +4.0 % |
| TRELLIS_FF | 31,509 | 31,018 | +1.6 % |
| DP16KD | 132 | 132 | +0.0 % |
| MULT18X18D | 0 | 0 | +0.0 % |

Four units are above their share of the resource table: the packet buffers
with dispatch by 50 %, the engines by 25 % (the keyed hash tables take 1,960
LUTs over four engines and the link FIFOs 1,776), the host bus by 23 %, and
the counters with policers and the egress units by 4 % and 2 %. Every block
RAM of the image's share is used.
