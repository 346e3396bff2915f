# Flow test cases

`hold_skew.sv` is a 512-stage shift register. Placed and routed with
`--no-promote-globals`, its clock runs in general routing, and the skew between
neighbouring flip-flops exceeds their data delay on some pairs. nextpnr-ecp5
0.11.1 then reports hold violations on every seed tried (1 to 5), and
`tools/flow/hold_check.py` must fail on its log. With the clock on a global
network the same netlist has no hold violation, and the check must pass. The
flow tests in `tools/flow/test_flow.py` run both.
