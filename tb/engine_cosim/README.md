# Engine co-simulation

This testbench runs the classification program on one engine and its control store in Verilator and compares every frame with the reference model. The only RTL is the engine, the control store loaded with `build/kasm/program.hex`, and a thin top (`engine_cosim_top.sv`). Everything around them is modelled in C++ (`engine_cosim.cpp`), which drives engine_clk at 80 MHz and core_clk at 125 MHz and links the model library.

## How a frame is run

`make_stimulus.py` turns each frame into a descriptor and the contents of its header slot. It uses the dispatch parse of the ISA simulator (`tools/kasm/isasim.py`), because dispatch is not under test here. The bench then takes the place of header dispatch. It picks a free slot at random, writes the header words into it through the header RAM write port at one word per core_clk cycle, and offers the descriptor three engine_clk cycles after the last word. The slot, the sequence number (per port, modulo 64) and the arrival stamp (the core_clk cycle count at the first header word) are filled in at that point. Up to sixteen frames are in flight, and a slot is written again only after its verdict has been accepted.

Right after reset the bench writes the hash key into the engine through `hash_key_write`, one word a cycle, loads the same words into the model and only then starts the first frame. The runner gives it `hash_key.hex` from `make frames`, the key under which the mixed frames and their host entries were made.

Two responders answer the side operations of the program:

- Rule table lookups are answered in request order after 1 to 8 cycles. R is built from the rule image as the Classification section states, with the allowed bit of global port 2e + `table_request_port` for engine e.
- A request with `table_request_police` set goes into the same queue and is answered from the model's policer (key bits 3:0) with `kenema_model_police`, in request order, using the stamp and length that the RTL sent. The bench checks that stamp, length and `table_request_seq` are those of the frame in that context, and keeps the outcome. When the model later classifies the frame, its police hook returns that outcome, so the model and the RTL see the same answer for every ARP frame. The runner sets policer 0 to shift 6 and a full burst of 1,024, so that ARP frames offered back to back meet both outcomes.
- SRAM requests enter an in-order queue of eight. Each access is performed after a random latency, by default 11 to 15 cycles (the 140 to 180 ns that the SRAM controller section gives at light load). Writes are posted, and the address is placed in the link region (e x 128K + `sram_request_address`). Every word is stored with byte parity, and a read whose parity does not match returns `sram_response_error`.

The ready signals of the verdict stream, the lookup port and the SRAM port are dropped at random. The default rates are 25 %, 20 % and 20 % of cycles.

The reference model must see the frames in lock-grant order. The bench therefore classifies a frame with the model when `trace_grant_valid` names it, or, for a frame that took no lock, when its trace end or its verdict arrives. Frames that take no lock never read or write flow state, so their order does not matter.

## Checks

| Check | Fails when |
|---|---|
| Frame | The verdict stream or `trace_end_*` gives a verdict or rule that differs from the model |
| Completion | A frame lacks its verdict or its trace end, or no verdict arrives for 200,000 cycles |
| Rule counters | The `counter_update_*` totals per rule differ from the model's counters |
| SRAM | Any of the 512K words differs from the model's image after the last frame |
| Faults | A frame without an injected error gets the fault verdict, or `fault_count` differs from the number of injected errors |
| Protocol | A lookup or read names a context without a frame, a verdict carries the wrong slot, a grant, end or verdict names a frame that is not in flight or comes twice, a POLICE carries another frame's stamp, length or sequence number, or the model polices a frame for which the RTL sent no POLICE |
| Frame starts | The `context_start` pulses differ from the number of frames |

The parity case corrupts one host-table read of an opening frame that has not yet taken a lock. That frame must end with the fault verdict and rule 13, and every other frame must still match the model. Its fault is added to counters 26 and 27 before the counters are compared.

## Running it

You run the CI set with `make test-engine-program` and the long set with `make test-engine-program-long`. Make assembles the program, compiles the rules, builds the model library and builds one bench per engine number (engines 0 and 3 for CI, all four for the long set). The mixed frames and the key come from `make frames`, which is run only if `build/kasm/mixed.frames` or `build/kasm/hash_key.hex` is missing. With `BUILD` set, every `build/` below is that folder. Each case writes `build/engine_cosim/<case>.log`, and the runner prints the main figures of each case and ends with `N passed, N failed` over the cases. A case whose bench cannot start, cannot read an input or prints no summary counts as failed.

To repeat some cases after a build, give part of their name.

```
python3 tb/engine_cosim/run_cosim.py --set long --only parity
```

The bench itself takes these options.

| Option | Default | Meaning |
|---|---|---|
| `--stimulus F` | | frames written by `make_stimulus.py` |
| `--rules R` | | rule image for the model |
| `--rules-rtl R` | `--rules` | rule image for the lookup responder |
| `--sram S` | | SRAM image for the model and the SRAM responder |
| `--seed N` | 1 | seed of every random choice |
| `--verdict-stall P` | 25 | percentage of cycles with `verdict_ready` low |
| `--table-stall P` | 20 | percentage of cycles with `table_request_ready` low |
| `--sram-stall P` | 20 | percentage of cycles with `sram_request_ready` low |
| `--sram-latency MIN MAX` | 11 15 | SRAM latency in engine_clk cycles |
| `--parity-after N` | off | corrupt a host read after N verdicts |
| `--interval NS` | 0 | start a frame at most every NS nanoseconds |
| `--model-order grant\|end` | grant | when the model is called |
| `--hash-key F` | default key | key written into the engine and the model |
| `--policer I:S:B:C:T` | reset state | policer I of the model, repeatable |
| `--police-flip N` | off | give the RTL the opposite answer to POLICE request N, which the model does not see |
| `--limit N` | all | run only the first N frames |
| `--messages N` | 20 | mismatch messages printed |

## Cases

| Case | Engine | Traffic | Purpose |
|---|---|---|---|
| mixed-e0 | 0 | mixed frames of ports 0 and 1 | native link with its seeded flows |
| mixed-e3 | 3 | mixed frames of ports 6 and 7 | both link region bits set |
| remapped-e3 | 3 | all 10,000 mixed frames moved onto link 3 | volume |
| conversation-e0 | 0 | 3,000 frames of four flows opened and closed at random | locks held and forwarded on nearly every frame |
| parity-e3 | 3 | 2,000 mixed frames, one corrupted host read | parity fault for one frame only |
| mixed-rate-e0 | 0 | all mixed frames, no verdict backpressure | rate with mixed traffic |
| established-e0 | 0 | 3,000 minimum-size IPv4 TCP frames on 64 established flows | rate with minimum frames |
| line-rate-e0 | 0 | the same, one frame every 336 ns | latency at line rate |
| swapped-rules-e0 | 0 | as mixed-e0, rules 30 and 40 swapped for the responder only | seeded fault, must fail |
| end-order-e0 | 0 | as conversation-e0, model called at frame end | seeded fault, must fail |
| police-flip-e0 | 0 | as mixed-e0, the answer to POLICE request 40 flipped for the RTL | seeded fault, must fail |

A seeded-fault case passes only if its bench fails, and it is judged only when the same stimulus passed untouched in the same run. The long set runs every engine number with three seeds of all mixed frames, 20,000 conversation frames, parity errors at three points, 100,000 established frames, and SRAM latencies of 1 to 40 cycles under heavy backpressure.

## Figures

The bench reports these figures for every case.

| Figure | How it is measured |
|---|---|
| Issue rate | cycles with `cs_enable` asserted, divided by the cycles from the first descriptor to the last verdict |
| Issued per frame | the same count per frame, printed beside the ISA simulator count and the number of `heartbeat` toggles |
| Frames per second | frames over the same window at 80 MHz |
| Descriptor to verdict | cycles from the descriptor handshake to the first cycle of `verdict_valid` for that frame |
| Header write port | share of core_clk cycles that write a header word |

A minimum-size frame takes 17 header words, which is 136 ns of core_clk. When frames are offered back to back, the header write port is therefore busy all the time and limits a link to 7.35 million frames per second, about 2.5 times line rate. The saturated cases measure that limit, and the issue rate shows how much of the engine is left.

## Limits

The bench does not reset any domain in mid-traffic and does not write the control store from the host. The policers of the RTL are in the rule table unit, which is not in this bench, so the policer arithmetic is the model's on both sides. The bench checks the POLICE request and the program's use of the answer, not the policer unit. The engine micro-architecture section names the trace outputs but does not define their timing. The bench assumes one grant for every frame that takes a lock, one trace end for every frame, and the grant cycle as the point from which the frame's flow state is decided. The counter update of a verdict may trail it, so the bench runs 64 cycles past the last verdict before it compares counters.
