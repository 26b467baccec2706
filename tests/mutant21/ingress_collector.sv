module ingress_collector
  import oam_pkg::*;
#(
  parameter int MAX_CELLS = 1024
) (
  input  logic clk,
  input  logic [7:0] out_byte,
  input  logic out_soc,
  input  logic out_valid,
  input  stage_position_t out_position,
  output logic handoff_start = 1'b0,
  output stage_position_t handoff_position = '0,
  input  logic handoff_valid,
  input  logic [4:0] handoff_word,
  input  logic [15:0] handoff_data
);

  localparam int MAX_BYTES = MAX_CELLS * CELL_BYTES;

  // every byte that the reader hands on
  logic [8:0] stream [MAX_BYTES];
  stage_position_t stream_position [MAX_BYTES];
  int stream_count = 0;

  // every cell that leaves towards the fifo
  logic [7:0] cells [MAX_CELLS][CELL_BYTES];
  stage_position_t cell_position [MAX_CELLS];
  int cell_count = 0;
  int runts = 0;

  bit in_cell = 1'b0;
  int index = 0;
  stage_position_t start_position;
  stage_position_t claims [16];
  int claim_head = 0;
  int claim_tail = 0;
  bit busy = 1'b0;
  stage_position_t busy_position;

  // cells on the reader's stream, claimed once whole
  always @(posedge clk) begin
    if (out_valid) begin
      stream[stream_count] = {out_soc, out_byte};
      stream_position[stream_count] = out_position;
      stream_count++;
      if (out_soc) begin
        if (in_cell) runts++;
        in_cell = 1'b1;
        index = 1;
        start_position = out_position;
      end else if (in_cell) begin
        index++;
        if (index == CELL_BYTES) begin
          claims[claim_tail % 16] = start_position;
          claim_tail++;
          in_cell = 1'b0;
        end
      end
    end
  end

  // hand-off, one cell at a time
  always @(posedge clk) begin
    handoff_start <= 1'b0;
    if (handoff_valid && busy) begin
      cells[cell_count][2 * handoff_word] = handoff_data[15:8];
      if (handoff_word != 5'(CELL_WORDS - 1)) begin
        cells[cell_count][2 * handoff_word + 1] = handoff_data[7:0];
      end else begin
        cell_position[cell_count] = busy_position;
        cell_count++;
        busy = 1'b0;
      end
    end
    if (!busy && claim_head != claim_tail) begin
      busy_position = claims[claim_head % 16];
      claim_head++;
      busy = 1'b1;
      handoff_start <= 1'b1;
      handoff_position <= busy_position;
    end
  end

endmodule
