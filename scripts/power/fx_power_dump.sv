// The unchanged testbench, with an activity file of its design from one time to another
`timescale 1ns/1ps

module fx_power_dump;

  fx_tb bench ();

  real   open_ns;
  real   stop_ns;
  string dump_file;

  // The simulator counts toggles and high time from the opening of the
  // file, and a net that is high at that moment as one toggle. The caller
  // therefore opens two runs at the same time and takes the one stopped at
  // the start of the window from the one stopped at its end.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      if (!$value$plusargs("power_open_ns=%f", open_ns) ||
          !$value$plusargs("power_stop_ns=%f", stop_ns) || stop_ns < open_ns) begin
        $display("POWER bad window");
        $finish;
      end
      #(open_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(stop_ns - open_ns);
      $display("POWER stop %0.1f ns cycle %0d beats %0d reads %0d mismatches %0d errors %0d",
               $realtime, bench.core_cycle, bench.u_memory.frame_beats,
               bench.u_memory.frame_reads, bench.u_memory.mismatches, bench.total_errors());
      $finish;
    end
  end

endmodule
