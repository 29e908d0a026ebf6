// Per-cycle log of the spill port, of the spill records owed for events already taken, and of
// each slice's issue stage, for the drain of a close that waits behind tag misses. Read by
// tests/probes/spill_drain.py.
module spill_drain_probe;
  swag_tb tb ();

  int log_file;

  initial begin
    log_file = $fopen("spill_drain.csv", "w");
    $fwrite(log_file, "edge,spill_port,owed");
    for (int s = 0; s < 8; s++)
      $fwrite(log_file, ",close%0d,event%0d,no_room%0d", s, s, s);
    $fwrite(log_file, "\n");
  end

  // sampled at the falling edge, so each row is what the next rising edge acts on, numbered as
  // the bench numbers that edge
  always @(negedge tb.clk) begin
    int owed;
    owed = 0;
    for (int source = 0; source <= tb.TOP_SOURCE; source++)
      owed += tb.spill_backlog(source);
    $fwrite(log_file, "%0d,%0d,%0d", tb.cycle + 1, tb.spill_tvalid && tb.spill_tready, owed);
`define SLICE_ISSUE(S) \
    $fwrite(log_file, ",%0d,%0d,%0d", \
      tb.dut.g_slice[S].u_slice.u_issue.take_close, \
      tb.dut.g_slice[S].u_slice.u_issue.take_event, \
      tb.dut.g_slice[S].u_slice.u_issue.head_is_event && !tb.dut.g_slice[S].u_slice.u_issue.spill_room);
    `SLICE_ISSUE(0)
    `SLICE_ISSUE(1)
    `SLICE_ISSUE(2)
    `SLICE_ISSUE(3)
    `SLICE_ISSUE(4)
    `SLICE_ISSUE(5)
    `SLICE_ISSUE(6)
    `SLICE_ISSUE(7)
    $fwrite(log_file, "\n");
  end

  final $fclose(log_file);
endmodule
