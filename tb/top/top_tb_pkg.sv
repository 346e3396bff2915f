// Top-level testbench bridge

package top_tb_pkg;

  // Scenario and run control
  import "DPI-C" function int tb_open(input string scenario, input string rules, input string sram,
                                      input string program_image, input int seed, input string dump,
                                      input string frame_log);
  import "DPI-C" function int tb_command(output int argument, output longint duration_ps);
  import "DPI-C" function longint tb_arg(input int index);
  import "DPI-C" function real tb_ref_ppm();
  import "DPI-C" function int tb_osc_percent();
  import "DPI-C" function int tb_quiet(input longint now_ps);
  import "DPI-C" function void tb_progress(input longint now_ps);
  import "DPI-C" function void tb_finish(input longint now_ps);
  import "DPI-C" function void tb_fail(input string message, input longint now_ps);
  import "DPI-C" function void tb_pass();

  // Receive pins
  import "DPI-C" function int tb_rx_byte(input int port, input longint now_ps, output real half_ns);
  import "DPI-C" function int tb_rx_stopped(input int port);
  import "DPI-C" function void tb_rx_resume(input int port, input longint now_ps);

  // Clock meters
  import "DPI-C" function void tb_clock_window(input int clock, input int cycles, input longint first_ps,
                                               input longint last_ps);

  // Transmit pins
  import "DPI-C" function void tb_tx_byte(input int port, input int value, input int enable_rise,
                                          input int enable_fall, input longint rise_ps);

  // Host port
  import "DPI-C" function int tb_host_next(output int write, output int address, output int data,
                                           output int delay_ns, output int first_cycle);
  import "DPI-C" function void tb_host_done(input int status, input int value, input int unknown,
                                            input longint now_ps);
  import "DPI-C" function void tb_spi_start(input longint now_ps);
  import "DPI-C" function void tb_irq(input int level, input longint now_ps);
  import "DPI-C" function void tb_swap_program(input string path);

  // Relays and their events
  import "DPI-C" function void tb_relay_pins(input int relay_drive, input int fault_n, input longint now_ps);
  import "DPI-C" function void tb_event(input int event_code, input int level, input longint now_ps);
  import "DPI-C" function void tb_relay_measured(input int relay_drive, input longint elapsed_ps,
                                                 input longint age_ps, input longint now_ps);

  // Design probes
  import "DPI-C" function void tb_mac_word(input int port, input int word);
  import "DPI-C" function void tb_mac_end(input int port, input int status, input int length,
                                          input longint now_ps);
  import "DPI-C" function void tb_grant(input int engine, input int port, input int seq, input int host,
                                        input longint now_ps);
  import "DPI-C" function void tb_end(input int engine, input int port, input int seq, input int verdict,
                                      input int rule, input longint now_ps);
  import "DPI-C" function void tb_police(input int index, input int stamp, input int length, input int pass,
                                         input int engine, input int port, input int seq, input longint now_ps);
  import "DPI-C" function void tb_absent_policers();
  import "DPI-C" function void tb_counter_update(input int engine, input int rule, input int bytes,
                                                 input longint cycle, input longint now_ps);
  import "DPI-C" function void tb_counter_word(input int index, input int width, input int word0,
                                               input int word1, input int word2, input int word3,
                                               input int word4);
  import "DPI-C" function void tb_counter_memory_done(input int depth, input longint now_ps);
  import "DPI-C" function void tb_hash_key_word(input int engine, input int word, input int value);
  import "DPI-C" function void tb_hash_key_done(input longint now_ps);
  import "DPI-C" function void tb_ring_level(input int port, input int used, input longint now_ps);
  import "DPI-C" function void tb_reset_request(input int domain, input int level, input longint now_ps);
  import "DPI-C" function void tb_reset_edge(input int domain, input int level, input longint now_ps);
  import "DPI-C" function void tb_mac_counter(input int port, input int index, input int value,
                                              input longint now_ps);
  import "DPI-C" function int tb_counter_count();

  // SRAM contents
  import "DPI-C" function longint tb_sram_read(input int address, input longint now_ps);
  import "DPI-C" function void tb_sram_write(input int address, input longint data, input int lanes,
                                             input longint now_ps);

  // Copy $realtime before scaling it, because Verilator 5.046 casts $realtime
  // to an integer inside an expression and so drops the fraction of a
  // nanosecond.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

endpackage
