// Records the switching activity of a whole testbench run, as sign-off's power item takes it.
module dense_run_trace;

  logic window = 1'b0;  // high over the whole run, so its T1 is the window length

  hearthstone_tb bench ();

  // The bench ends the run with $finish, so the file is flushed in the final block.
  initial begin
    string file;
    if (!$value$plusargs("trace_file=%s", file)) file = "dense_run.saif";
    $dumpfile(file);
    $dumpvars(0, dense_run_trace);
    window = 1'b1;
  end

  final begin
    $display("dense_run_trace: window closed at %0t", $time);
    $dumpflush;
  end

endmodule
