# Coverage 6, MDC at host_clk / 22

`make coverage` on commit 138263f, whose RTL is that of 28703b4, run beside
place and route 15. It runs the CI unit tests and the twenty-nine short
top-level scenarios with their CI seeds and merges the results. Only the RTL
is instrumented. The bar is 90 % of the lines of each unit, and a waiver never
counts as covered. The build of the bench with the power-up SRAM clear
(test-top-clear) is not part of coverage.

```
coverage: 53 runs in build/coverage/plan.txt
coverage: builds took 212 s
run_benches: 53 of 53 runs passed or listed in 138 s
coverage: 53 runs, 63 coverage files, 408 s of simulation
coverage: 43 uncovered lines, 0 without a reason, listed in build/coverage/uncovered.txt
11 of 11 units at 90 % or more, 0 errors
coverage: register map accesses at the top level
registers: 1029 host accesses in 29 logs
registers: 0 missing accesses without a reason
coverage: state machine arms
states: 0 arms not entered without a reason
coverage: builds, runs and report took 351 s
```

## Units

| Unit | Lines | Line coverage | Top level alone | Branch arms | Unreachable | Outside CI | Missing test | No reason | Bar |
|---|---|---|---|---|---|---|---|---|---|
| RGMII MAC with FIFOs and counters | 276 of 279 | 98.9 % | 92.1 % | 84 of 94 (89.4 %) | 1 | 0 | 2 | 0 | met |
| Clock crossings | 198 of 198 | 100.0 % | 90.4 % | 82 of 82 (100.0 %) | 0 | 0 | 0 | 0 | met |
| Packet buffer and header dispatch | 486 of 487 | 99.8 % | 98.2 % | 193 of 196 (98.5 %) | 1 | 0 | 0 | 0 | met |
| Microcode engine | 813 of 828 | 98.2 % | 95.5 % | 262 of 268 (97.8 %) | 9 | 0 | 6 | 0 | met |
| Control store | 10 of 10 | 100.0 % | 100.0 % | 10 of 10 (100.0 %) | 0 | 0 | 0 | 0 | met |
| Rule tables, lookup, SRAM controller | 235 of 235 | 100.0 % | 97.0 % | 84 of 84 (100.0 %) | 0 | 0 | 0 | 0 | met |
| Rule counters and policers | 287 of 309 | 92.9 % | 92.6 % | 120 of 122 (98.4 %) | 22 | 0 | 0 | 0 | met |
| Verdict, bypass, egress | 102 of 103 | 99.0 % | 99.0 % | 46 of 46 (100.0 %) | 1 | 0 | 0 | 0 | met |
| Host register bus and loader | 530 of 531 | 99.8 % | 95.1 % | 190 of 192 (99.0 %) | 0 | 0 | 1 | 0 | met |
| Clocks, resets and watchdog | 151 of 151 | 100.0 % | 100.0 % | 46 of 46 (100.0 %) | 0 | 0 | 0 | 0 | met |
| Top level and packages | 42 of 42 | 100.0 % | 100.0 % | 7 of 8 (87.5 %) | 0 | 0 | 0 | 0 | met |

Every figure of the table is that of coverage 5 (b3f91bb): the new MDC
divider has the lines of the old one, and the new scenario
mdio_fast_reference adds one run and 41 host accesses but no line. The
uncovered lines are the same 43, listed below as the report gives them,
each with its reason in `tests/cases/coverage/`; nine of them have no test,
as the known issues list. Branch arms are reported but not held to the bar.

## Uncovered lines and arms

```
rtl/centre/rule_counters.sv:31: function automatic logic [511:0] check_columns();
    unreachable: constant function of the CHECK_COLUMNS localparam, evaluated at elaboration
rtl/centre/rule_counters.sv:32: logic [511:0] columns;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:33: int next;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:34: int ones;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:35: columns = '0;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:36: next = 0;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:37: for (int weight = 3; weight <= 5; weight += 2) begin
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:38: for (int value = 0; value < 256; value++) begin
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:39: ones = 0;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:40: for (int position = 0; position < 8; position++) ones += (value >> position) & 1;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:41: if (ones == weight && next < 64) begin
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:42: columns[8*next +: 8] = 8'(value);
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:43: next++;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:47: return columns;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:50: function automatic logic [511:0] check_rows();
    unreachable: constant function of the CHECK_ROWS localparam, evaluated at elaboration
rtl/centre/rule_counters.sv:51: logic [511:0] columns;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:52: logic [511:0] rows;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:53: columns = check_columns();
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:54: rows = '0;
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:55: for (int row = 0; row < 8; row++)
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:56: for (int column = 0; column < 64; column++) rows[64*row + column] = columns[8*column + row];
    unreachable: inside a constant function evaluated at elaboration
rtl/centre/rule_counters.sv:57: return rows;
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/engine.sv:174: $display("engine %0d: descriptor for busy slot %0d waits", ENGINE, desc_data[DESC_SLOT_LSB +: 4]);
    missing-test: simulation message for a descriptor that names a busy slot; no bench sends one, and it has not been shown whether dispatch can
rtl/engine/engine_hash.sv:16: function automatic logic [31:0] mix32(logic [31:0] value);
    unreachable: called only by default_table, a constant function evaluated at elaboration
rtl/engine/engine_hash.sv:17: value = value ^ (value >> 16);
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/engine_hash.sv:18: value = value * 32'h85EBCA6B;
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/engine_hash.sv:19: value = value ^ (value >> 13);
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/engine_hash.sv:20: value = value * 32'hC2B2AE35;
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/engine_hash.sv:21: return value ^ (value >> 16);
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/engine_hash.sv:24: function automatic logic [16*32-1:0] default_table(int nibble);
    unreachable: constant function of the DEFAULT_KEY localparam, evaluated at elaboration
rtl/engine/engine_hash.sv:25: for (int i = 0; i < 16; i++)
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/engine_hash.sv:26: default_table[32*i +: 32] = mix32(32'(16 * nibble + i + 1) * 32'h9E3779B9);
    unreachable: inside a constant function evaluated at elaboration
rtl/engine/lock_table.sv:250: if (fill_state && fill_target[4])
    missing-test: fill of entry 16, claimed only when entries 0 to 15 all hold flows
rtl/engine/lock_table.sv:251: last_state <= fill_data;
    missing-test: fill of entry 16, claimed only when entries 0 to 15 all hold flows
rtl/engine/lock_table.sv:253: last_state <= current_value;
    missing-test: SWRITE by the holder of entry 16, claimed only when entries 0 to 15 all hold flows
rtl/engine/lock_table.sv:259: last_tail <= current_requester;
    missing-test: FLOCK that claims entry 16, which needs entries 0 to 15 all holding flows
rtl/engine/lock_table.sv:263: last_index <= current_value[15:0];
    missing-test: FLOCK that claims entry 16, which needs entries 0 to 15 all holding flows
rtl/host/engine_registers.sv:263: sram_state <= SRAM_IDLE;
    missing-test: a host-table read answered with an error, which needs an SRAM reset during the read; no bench makes one
rtl/mac/mac_counters.sv:38: default: ;
    unreachable: rgmii_receive writes only the six status codes 0 to 5 into the status word
rtl/mac/mac_receive.sv:153: if (word_valid && !rx_clock_present) begin
    missing-test: a frame start leaving the receive FIFO while the core side still marks the clock lost; rxc_stop and reset_rx do not produce it, and it has not been shown whether the FIFO reopening allows it
rtl/mac/mac_receive.sv:154: if (!word[35]) stream_state <= STREAM_DISCARD;
    missing-test: as the line above
rtl/port/egress.sv:177: default: state <= IDLE;
    unreachable: IDLE, DESC, DECIDE and SEND use all four codes of the 2-bit state
rtl/port/header_dispatch.sv:805: default: state <= IDLE;
    unreachable: state is only ever assigned IDLE, READ or CLASSIFY, so code 3 never occurs

Branch arms never taken (file:line:column arm), not held to the bar
rtl/centre/rule_counters.sv:41:10 else
rtl/centre/rule_counters.sv:41:9 if
rtl/engine/engine.sv:173:5 if
rtl/engine/engine.sv:489:41 cond_then
rtl/engine/lock_table.sv:252:12 if
rtl/engine/lock_table.sv:258:9 if
rtl/engine/lock_table.sv:262:9 if
rtl/engine/lock_table.sv:327:23 else
rtl/host/engine_registers.sv:262:15 if
rtl/host/spi_slave.sv:94:8 else
rtl/mac/mac_receive.sv:154:13 if
rtl/mac/mac_receive.sv:154:14 else
rtl/mac/mac_receive.sv:176:13 if
rtl/mac/mac_receive.sv:189:14 else
rtl/mac/rgmii_receive.sv:35:5 if
rtl/mac/rgmii_receive.sv:36:5 if
rtl/mac/rgmii_receive.sv:37:5 if
rtl/mac/rgmii_receive.sv:38:5 if
rtl/mac/rgmii_receive.sv:128:22 else
rtl/mac/rgmii_receive.sv:145:11 if
rtl/port/header_dispatch.sv:410:10 else
rtl/port/header_dispatch.sv:639:54 cond_then
rtl/port/header_dispatch.sv:643:65 cond_then
rtl/top/kenema_acl_top.sv:1038:10 if
```
