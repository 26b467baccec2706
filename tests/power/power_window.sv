// The dump covers the chip's top-level nets from mark N to mark N + 1 of the
// testbench (+power_mark=0 for the load window, 2 for the idle one).
module power_window;

  string dump_file;
  int first_mark;

  initial begin
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      if (!$value$plusargs("power_mark=%d", first_mark)) first_mark = 2;
      wait (varberga_oam_tb.marked[first_mark] === 1'b1);
      $dumpfile(dump_file);
      $dumpvars(1, varberga_oam_tb.dut);
      $display("power window from %0.1f ns", $realtime);
      wait (varberga_oam_tb.marked[first_mark + 1] === 1'b1);
      $dumpflush;
      $dumpoff;
      $display("power window to %0.1f ns", $realtime);
    end
  end

endmodule

bind varberga_oam_tb power_window window();
