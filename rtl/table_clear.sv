module table_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_start,
  input  logic banks_busy,
  output logic clear_hold,
  output logic clear_active,
  output logic [8:0] clear_address,
  output logic clear_done
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_hold <= 1'b0;
      clear_active <= 1'b0;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_hold <= 1'b1;
        clear_active <= 1'b0;
        clear_done <= 1'b0;
      end else if (clear_hold && !clear_active && !banks_busy) begin
        clear_active <= 1'b1;
        clear_address <= '0;
      end else if (clear_active) begin
        clear_address <= clear_address + 9'd1;
        if (clear_address == 9'd511) begin
          clear_active <= 1'b0;
          clear_hold <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

endmodule
