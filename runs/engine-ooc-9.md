# Engine out of context, run 9: keyed hash and policer requests

HASH replaces the CRC of ALU operation 9. It reads eight 16 x 32 key tables in
distributed RAM, one per nibble of A xor B, and XORs the eight words. POLICE
(side 6) uses the table request queue, which grows from 24 to 74 bits to carry
the police flag and the frame length, stamp and sequence number. The stamp
travels from decode to write back in 96 new flip-flops. Same flow and options
as run 8, seeds 1 to 3 on both grades.

The first version formed the table index as `execute_a ^ execute_b` in
execute. It met 107 MHz on every run, but the ALU result arrived later than
with the CRC (grade 7, from the detailed nextpnr report):

```
grade seed     MHz    LUT  RAM    FF BRAM  result
    8    1  126.74   5102  196  2704   11  met
    8    2  139.14   5102  196  2704   11  met
    8    3  127.53   5102  196  2704   11  met
    7    1  111.47   5102  196  2704   11  met
    7    2  112.51   5102  196  2704   11  met
    7    3  111.32   5102  196  2704   11  met
  8.11 unit.writeback_alu_TRELLIS_FF_Q_16.DI   (seed 3, CRC: 7.70)
```

The index is now registered at the end of the operand stage (`o_a ^
operand_b`), so execute starts with the distributed RAM read. The index
registers arrive at 6.89 to 6.97 ns, below the multiway index of the same
stage. A grade 8 seed then showed the write-back commit into the table queue
count as its worst path, so the table-or-police decision of the push was
registered in execute as well. Every run is now limited again by the header
RAM address formed from the control store output, as in run 8:

```
grade seed     MHz    LUT  RAM    FF BRAM  result
    8    1  126.63   5057  196  2738   11  met
    8    2  133.26   5057  196  2738   11  met
    8    3  132.17   5057  196  2738   11  met
    7    1  108.37   5057  196  2738   11  met
    7    2  112.80   5057  196  2738   11  met
    7    3  114.77   5057  196  2738   11  met
clk-to-q 4.85 4.85 store.words.0.6.DOA3
setup    0.19 9.23 unit.headers.words.0.0.ADB8
```

| Figure | CRC (run 8 RTL, run again) | Index in execute | Final |
|---|---|---|---|
| Grade 8, seeds 1, 2, 3 (MHz) | 137.16, 123.89, 137.70 | 126.74, 139.14, 127.53 | 126.63, 133.26, 132.17 |
| Grade 7, seeds 1, 2, 3 (MHz) | 112.82, 104.03, 117.16 | 111.47, 112.51, 111.32 | 108.37, 112.80, 114.77 |
| ALU result arrival, grade 7 (ns) | 7.82, 7.91, 7.70 | 8.07, 7.97, 8.11 | 7.51, 7.34, 7.52 |
| LUTs (TRELLIS_COMB) | 4,716 | 5,102 | 5,057 |
| Distributed RAMs | 119 | 196 | 196 |
| Flip-flops | 2,552 | 2,704 | 2,738 |

Run 8 recorded 112.73 and 105.50 MHz for grade 7 seeds 1 and 2 of the same
RTL. The rerun gave 112.82 and 104.03 MHz, so the figures of one seed move by
about 1.5 MHz between tool runs, and the seed-to-seed spread of the final
netlist is placement of the control store path, not the hash.

The engine is now 546 LUTs over its budget of 4,500. The 64 key tables take
six TRELLIS_COMB sites each. Only out-of-context runs were made, and hold was
not analysed.
