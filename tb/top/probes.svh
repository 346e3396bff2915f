// Paths into the design under test

`ifndef TB_PROBES_SVH
`define TB_PROBES_SVH

`ifndef TB_DUT
`define TB_DUT kenema_acl_top
`endif

// Skip the power-up SRAM clear, which takes 5.2 ms of simulated time, because
// the testbench loads its SRAM model with valid parity itself. The clear build
// (TB_SRAM_CLEAR) keeps the image as delivered.
`ifndef TB_DUT_PARAMETERS
`ifdef TB_SRAM_CLEAR
`define TB_DUT_PARAMETERS
`else
`define TB_DUT_PARAMETERS #(.SRAM_CLEAR(1'b0))
`endif
`endif

// Clocks and domain resets
`define TB_CORE_CLK     dut.core_clk
`define TB_ENGINE_CLK   dut.engine_clk
`define TB_HOST_CLK     dut.host_clk
`define TB_SRAM_CLK     dut.sram_domain_clk
`define TB_OSC_CLK      dut.osc_clk
`define TB_CORE_RESET   dut.core_reset
`define TB_ENGINE_RESET dut.engine_reset
`define TB_SRAM_RESET   dut.sram_reset
`define TB_HOST_RESET   dut.host_reset
`define TB_OSC_RESET    dut.osc_reset
`define TB_RX_RESET     dut.rx_reset

// Reset requests at clock_reset, forced only where no register can raise them
`define TB_REQUEST_CORE   dut.clocks.reset_request_core
`define TB_REQUEST_ENGINE dut.clocks.reset_request_engine
`define TB_REQUEST_SRAM   dut.clocks.reset_request_sram
`define TB_REQUEST_HOST   dut.clocks.reset_request_host
`define TB_POWER_ON_RESET dut.clocks.power_on_reset

// Frequency controls of the PLL and oscillator models
`define TB_CORE_PLL_PPM   dut.core_pll.ppm
`define TB_ENGINE_PLL_PPM dut.engine_pll.ppm
`define TB_OSC_PERCENT    dut.internal_oscillator.percent

// Nets forced by the relay cases that no pin can reach
`define TB_CORE_PLL_LOCKED      dut.pll_core_locked
`define TB_TABLE_RESPONSE_VALID dut.table_response_valid
`define TB_RESOLVE_VALID(e)     dut.link[e].ports.resolve_valid

// MAC to packet buffer stream and MAC counters of port k
`define TB_MAC(k)          dut.port[k].mac_rx
`define TB_MAC_COUNTERS(k) dut.port[k].mac_stats

// Ring of port k, its committed and released pointers
`define TB_RING(k)         dut.link[(k)/2].ports.port[(k)%2].buffer
`define TB_RING_RELEASE(k) dut.link[(k)/2].ports.port[(k)%2].buffer.release_pointer

// Ports of link e, with the age inputs of the watchdog
`define TB_DIRECTION(e) dut.link[e].ports

// Engine of link e, with its trace outputs
`define TB_ENGINE(e)     dut.link[e].engine
`define TB_GRANT_HOST(e) dut.link[e].engine.trace_grant_host

// Header RAM and flow lock table of engine e, watched at their own ports
`define TB_HEADER_RAM(e) dut.link[e].engine.headers
`define TB_LOCKS(e)      dut.link[e].engine.locks

// Header RAM write of link e as dispatch drives it, which a planted fault delays
`define TB_HEADER_SOURCE(e) dut.link[e]

// Hash key table of nibble n in engine e, entry i holding key word 16n + i
`define TB_HASH_ENTRIES(e, n) dut.link[e].engine.hash.tables[n].entries

// Ports of link e, whose verdict input is that of dispatch. The stand-in has
// no ring and no dispatch, so leaving out the ring leaves out this probe too.
`define TB_DISPATCH(e) dut.link[e].ports

// Dispatch of link e trails the commit pointer of a ring while a committed
// frame waits for it
`define TB_DISPATCH_POINTER(e) dut.link[e].ports.dispatch.dispatch_pointer
`define TB_COMMIT_POINTER(e)   dut.link[e].ports.dispatch.commit_pointer
`ifdef TB_ABSENT_RING
`define TB_ABSENT_DISPATCH
`endif

// Result that dispatch of link e passes to egress, valid per side with the
// sequence number and code that both sides share. A rule counts its frame here.
`define TB_RESOLVE_SEQ(e)  dut.link[e].ports.resolve_seq

// Count FIFO of each link, and the two signals that the count_full fault forces
`define TB_COUNT_VALID(e)      dut.link[e].count_valid
`define TB_COUNT_FREE(e)       dut.link[e].count_free
`define TB_FAULT_COUNT_READ(e) dut.link[e].count_fifo.read_enable
`define TB_FAULT_COUNT_ROOM(e) dut.link[e].ports.dispatch.count_room
`define TB_RESOLVE_CODE(e) dut.link[e].ports.resolve_code

// Rule counter unit and its memory, and the policer trace
`define TB_RULE_COUNTERS  dut.counters
`define TB_COUNTER_MEMORY dut.counters.memory
`ifndef TB_POLICE_TRACE
`define TB_POLICE_TRACE dut.rule_memory
`endif

// Memories that the testbench loads
`define TB_RULE_MEMORY      dut.rule_memory.words
`define TB_CONTROL_STORE(s) dut.store[s].control.words

// Ports that the planted faults of the reset checks force open
`define TB_FAULT_RX_READ       dut.port[0].mac_rx.read_valid
`define TB_FAULT_DESC_VALID    dut.link[0].core_desc_valid
`define TB_FAULT_DESC_READY    dut.link[0].core_desc_ready
`define TB_FAULT_ENGINE_DESC   dut.link[0].engine_desc_valid
`define TB_FAULT_ENGINE_READY  dut.link[0].engine_desc_ready
`define TB_FAULT_VERDICT_VALID dut.link[0].core_verdict_valid
`define TB_FAULT_VERDICT_READY dut.link[0].core_verdict_ready
`define TB_FAULT_SRAM_VALID    dut.sram_request_valid
`define TB_FAULT_SRAM_READY    dut.sram_request_ready
`define TB_FAULT_QUEUE_VALID   dut.flow_memory.request_valid
`define TB_FAULT_QUEUE_POP     dut.flow_memory.request_pop
`define TB_FAULT_CORE_START    dut.core_bus_start
`define TB_FAULT_ENGINE_START  dut.engine_bus_start
`define TB_FAULT_PUSH_VALID    dut.push_valid
`define TB_FAULT_PUSH_READY    dut.push_ready
`define TB_FAULT_BUSY          dut.link[0].engine.busy

// High while the FPGA drives phy_mdio, per side
`define TB_MDIO_DRIVE dut.mdio_drive
`define TB_MDIO_OUT   dut.mdio_out

// Host power reset, which must hold both phy_reset_n pins low
`define TB_HOST_POWER_RESET dut.host_power_reset

// CONTROL register of the host block, whose bit 15 a scenario sets in place to
// reset the host domain sooner than the host port can write it
`ifndef TB_CONTROL_REGISTER
`define TB_CONTROL_REGISTER dut.host.control
`endif

// High while the FPGA drives sram_dq, one bit per pad in the pad model
`ifndef TB_SRAM_DQ_DRIVE
`define TB_SRAM_DQ_DRIVE dut.sram_data_pads.driving
`endif

`endif
