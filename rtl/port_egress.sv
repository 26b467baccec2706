module port_egress (
  input  logic clk,
  input  logic load_clk,
  input  logic rst_n,
  input  logic chip_rst_n,
  input  logic test_mode,
  input  logic [7:0] in_byte,
  input  logic in_soc,
  input  logic in_valid,
  output logic in_ready,
  output logic port_up,
  output logic port_clk,
  output logic [7:0] port_data,
  output logic port_soc,
  output logic port_valid,
  input  logic port_ready,
  output logic busy
);

  import oam_pkg::*;

  localparam int POINTER_BITS = $clog2(STAGE_BYTES);
  localparam int COUNT_BITS = $clog2(STAGE_BYTES + 1);

  logic [2:0] phase;
  logic decide;
  logic clock_rise;
  logic clock_fall;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [8:0] entry [STAGE_BYTES];
  logic load;
  logic select_clk;

  logic ready_sync;
  logic sending;
  logic [5:0] sent;
  logic staged;
  logic head_soc;
  logic [7:0] head_byte;
  logic start_cell;
  logic continue_cell;
  logic drop_byte;
  logic cut_cell;
  logic take;

  logic next_valid;
  logic next_soc;
  logic [7:0] next_data;
  logic [9:0] rise_launch;
  logic [9:0] fall_launch;

  // divide by three
  // Phase 2 ends on the rising edge that starts a forwarded period. Bytes
  // are chosen on the two rising edges after it and launched one core
  // cycle ahead of the forwarded edge that they are centred on.
  // The phase is one-hot so that each launch enable is a register output,
  // because the falling-edge registers leave only half a cycle for it.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      phase <= 3'b001;
    end else begin
      phase <= {phase[1], phase[0], !(phase[0] || phase[1])};
    end
  end

  assign decide = !phase[1];

  // forwarded clock
  // Two toggle registers and the same xor as the data, so that clock and
  // data leave through matched paths. Both clear to 0, so the pin is low in
  // reset and the edge made on the falling core edge rises at the pad.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      clock_rise <= 1'b0;
    end else if (phase[2]) begin
      clock_rise <= !clock_rise;
    end
  end

  always_ff @(negedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      clock_fall <= 1'b0;
    end else if (phase[1]) begin
      clock_fall <= !clock_fall;
    end
  end

  assign port_clk = clock_rise ^ clock_fall;

  // staging, loaded in place and read by a byte select
  assign in_ready = count != COUNT_BITS'(STAGE_BYTES);
  assign load = in_valid && in_ready;

  for (genvar i = 0; i < STAGE_BYTES; i++) begin : g_entry
    logic entry_clk;
    logic [8:0] entry_q;

    clock_gate entry_gate (
      .clk(load_clk),
      .enable(load && write_pointer == POINTER_BITS'(i)),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {in_soc, in_byte};
    end

    assign entry[i] = entry_q;
  end

  assign staged = count != '0;
  always_comb begin
    {head_soc, head_byte} = '0;
    for (int i = 0; i < STAGE_BYTES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        {head_soc, head_byte} = entry[i];
      end
    end
  end

  // ready synchronizer
  sync_bit #(
    .STAGES(2)
  ) ready_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .d(port_ready),
    .q(ready_sync)
  );

  // byte choice, twice in three core cycles
  // A cell starts with its first byte, because the direction hands over
  // every cell whole at a byte a cycle, ahead of the launch. A soc inside a
  // cell cuts it, and bytes found outside a cell are dropped.
  assign start_cell = decide && !sending && staged && head_soc && ready_sync;
  assign continue_cell = decide && sending && staged && !head_soc;
  assign cut_cell = decide && sending && staged && head_soc;
  assign drop_byte = decide && !sending && staged && !head_soc;
  assign take = start_cell || continue_cell || drop_byte;

  // byte choice clock
  // The byte choice holds its state while nothing is staged or being sent
  // and valid is low, and its gate then stays closed. The launch registers
  // keep sending valid low on their own.
  assign busy = staged || sending || next_valid;

  clock_gate select_gate (
    .clk(load_clk),
    .enable(load || busy || !rst_n),
    .test_enable(test_mode),
    .gclk(select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (load) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STAGE_BYTES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STAGE_BYTES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(load) - COUNT_BITS'(take);
    end
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      sent <= '0;
      next_valid <= 1'b0;
      next_soc <= 1'b0;
      next_data <= '0;
    end else if (decide) begin
      next_valid <= start_cell || continue_cell;
      next_soc <= start_cell;
      if (start_cell || continue_cell) begin
        next_data <= head_byte;
      end
      if (start_cell) begin
        sending <= 1'b1;
        sent <= 6'd1;
      end else if (continue_cell) begin
        sending <= sent != 6'(CELL_BYTES - 1);
        sent <= sent + 6'd1;
      end else if (cut_cell) begin
        sending <= 1'b0;
      end
    end
  end

  // ddr launch
  // Each pin is the xor of a rising-edge and a falling-edge register, and
  // only one of them changes in a byte time. The falling-edge register
  // launches in phase 0, the rising-edge register at the end of phase 1.
  // Only the chip reset clears them. A port reset comes from a rising-edge
  // register and can land on a forwarded edge, so it clears the byte choice
  // instead, and the registers launch its valid low in their own phase.
  always_ff @(negedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      fall_launch <= '0;
    end else if (phase[0]) begin
      fall_launch <= {next_valid, next_soc, next_data} ^ rise_launch;
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      rise_launch <= '0;
    end else if (phase[1]) begin
      rise_launch <= {next_valid, next_soc, next_data} ^ fall_launch;
    end
  end

  assign {port_valid, port_soc, port_data} = rise_launch ^ fall_launch;

  // launch phases
  // The transmit multicycle paths in the constraints hold only while each
  // launch and toggle register loads in its own phase of the divider.
  phase_one_hot: assert property (@(posedge clk) disable iff (!chip_rst_n) $onehot(phase));
  rise_in_phase: assert property (@(posedge clk) disable iff (!chip_rst_n) rise_launch != $past(rise_launch) |-> $past(phase[1]));
  fall_in_phase: assert property (@(negedge clk) disable iff (!chip_rst_n) fall_launch != $past(fall_launch) |-> $past(phase[0]));
  clock_rise_in_phase: assert property (@(posedge clk) disable iff (!chip_rst_n) clock_rise != $past(clock_rise) |-> $past(phase[2]));
  clock_fall_in_phase: assert property (@(negedge clk) disable iff (!chip_rst_n) clock_fall != $past(clock_fall) |-> $past(phase[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_up <= 1'b0;
    end else begin
      port_up <= 1'b1;
    end
  end

endmodule
