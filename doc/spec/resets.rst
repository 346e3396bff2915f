Resets
======

Each clock domain has its own reset. It is synchronous to its clock at both
assertion and release, and every flop resets synchronously. This keeps the
registers that drive a block RAM's address, data and write enable on one reset
edge, so a reset can never turn a write in flight into a valid write to another
address. Block RAM contents are never reset.

Two rules hold for every interface between domains:

* No port accepts a transfer while the logic behind either side is in reset.
* A clock-crossing FIFO is reset as a unit. The side that stays up closes
  first and opens last, by handshake, so neither side sees the other's pointer
  jump.

Power-up releases osc_clk first, then the PLL domains once both PLLs report
lock and board_reset_n is high, then each receive domain once its clock is
seen. The relays stay de-energized, which puts every link in bypass, until the
design has come up and the host enables the links.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Cause
     - Effect on traffic
     - Effect on state and counters
   * - rx_clk[k]
     - Receive clock lost, or power-up
     - The open frame of port k is ended as aborted in the ring and never
       sent. Other ports are not affected. Frames resume after the clock has
       run steadily again.
     - rx_aborted counts the frame. The receive FIFO of port k is reset as a
       unit.
   * - core_clk
     - Host register, PLL lock loss
     - Every frame in the rings and every frame in flight is lost. A core reset
       always resets the engine domain with it, so every context is aborted
       with all the outcomes of an engine reset, and no verdict for a lost
       frame can reach a new frame.
     - MAC, buffer and egress counters restart at zero. Descriptor and verdict
       FIFOs are reset as units. Policer stamps are cleared. Rule counters and
       the count FIFOs are kept, as in an engine reset.
   * - engine_clk
     - Host register, PLL lock loss
     - Frames held by the engine when the reset begins get the link's fault
       verdict and are dropped. Frames still in the rings are dispatched again
       after the reset.
     - Lock tables are cleared. Every request already in an engine's SRAM
       request FIFO is still performed, so posted flow writes are never lost,
       and the responses to the old contexts' reads are discarded. Rule
       counters are kept, because the counter unit and the count FIFOs are
       reset only by configuration, a board reset and a PLL lock loss. A
       verdict still in the verdict FIFO is discarded uncounted. Frames
       faulted by the reset are counted by dispatch, not by the rule counters
       (Rule counters and policers, Counting).
   * - sram_clk
     - Host register, PLL lock loss
     - The controller drains first: it stops accepting new requests, performs
       every request already in its request FIFOs, holds CE_n deselected for
       three cycles with the clock running, then resets its queues. Requests
       issued while the domain is in reset wait and are performed after it.
       Only a read whose result is still in a response queue at the reset
       ends with the error outcome, so that its frame gets the fault verdict.
     - Once the SRAM clear has written every word, flow and host table
       contents are kept. A reset that ends before then starts the clear
       again from word 0 (Rule tables and SRAM controller, SRAM clear).
   * - host_clk
     - Host register, PLL lock loss
     - None. Traffic continues with the configuration it has.
     - A host transfer in progress is abandoned, and so is a management
       frame. MDC completes a high phase and then rests low (Watchdog and
       relays, PHY management). After a host register reset, CONTROL, FAULT_ACTION
       and the interrupt enables keep their values, because they are reset
       only by configuration, a board reset and a PLL lock loss.
   * - osc_clk
     - Power-up only
     - The relays drop to bypass.
     - Watchdog timers restart.

A board reset (board_reset_n low) is handled like power-up for the PLL and
receive domains, with the SRAM drain, but the oscillator domain keeps running.
Like a PLL lock loss, it raises the power-level resets of the core, engine and
host domains, so the rule counters restart at zero, CONTROL returns to 0 and
both phy_reset_n pins are low until the host domain leaves reset.

A requester whose responder goes into reset completes its outstanding requests
itself with an error outcome, so no context or frame waits forever. The flow
lock section gives the cycle detail for the engine and SRAM resets.

Latency around a reset
----------------------

The latency bound does not cover a frame whose last byte arrives while a
core, engine or SRAM reset is requested or held, or within 2 us after the
domain leaves reset. The table above gives the frames that each reset loses
or faults. After an engine reset alone, the frames that arrived during it
wait in the rings, and dispatch works through them faster than new frames
arrive. If engine_reset was high for t, the bound holds again for every frame
whose last byte arrives more than 3.2 t + 1 us after engine_reset falls. A
frame that arrives earlier may exceed the bound, and it is still classified
and sent in arrival order. The budgets section derives this point from the
drain rate (Budgets, Latency).

First cycle after a reset
-------------------------

Every crossing into a domain reopens by handshake after that domain leaves
reset. In the first cycle after the release, a port therefore refuses a
transfer that is already offered, and it takes the first transfer once its
crossing is open. A port whose sender is reset with it, such as egress after a
core reset, has nothing to offer in that cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Takes nothing while
     - Offered at the release by
   * - Receive FIFO read side, per port
     - core_clk
     - the core domain is in reset
     - a frame arriving at the receive pins
   * - Descriptor write, per link
     - core_clk
     - the core domain is in reset, or engine_in_reset is 1
     - a committed frame waiting in the ring, after an engine reset
   * - Descriptor read, per link
     - engine_clk
     - the engine domain is in reset
     - a committed frame waiting in the ring
   * - Verdict into dispatch, per link
     - core_clk
     - the core domain is in reset, or engine_in_reset is 1
     - nothing, the engine is reset with it
   * - SRAM request, per engine
     - engine_clk
     - the engine domain is in reset, or the SRAM reset is seen in engine_clk
     - the engine, after an SRAM reset
   * - SRAM request queue, per engine
     - sram_clk
     - the SRAM domain is in reset
     - a request queued or waiting at the engine
   * - Register bridge into core_clk or engine_clk
     - core_clk, engine_clk
     - its domain is in reset
     - a host transfer on the SPI port
   * - Egress push, per port
     - core_clk
     - the core domain is in reset
     - nothing, egress is reset with it

Testing resets
--------------

Each domain reset is tested alone in mid-traffic and the outcome compared with
the table of effects above. Every port in the table is watched in its own
clock throughout the run. For the core, engine and SRAM resets the test also
keeps a transfer waiting across the release at every port whose sender is
outside the reset, and that transfer must be refused in the first cycle after
the release. The egress push may take a transfer in that cycle, because egress
and the transmitter share the core reset.
