module mbist_sequencer (
  input  logic clk,
  input  logic run_clk,
  input  logic rst_n,
  input  logic mbist_start_sync,
  output logic running,
  input  logic engines_idle,
  output logic mbist_hold,
  output oam_pkg::mbist_bus_t mbist,
  input  logic [9:0] collar_fail,
  output logic clear_start,
  input  logic clear_done,
  output logic mbist_done,
  output logic mbist_fail
);

  typedef enum logic [3:0] {
    SETTLE,
    CLEAR,
    IDLE,
    HOLD,
    TEST_ON,
    ENABLE_ON,
    MARCH,
    DRAIN,
    ENABLE_OFF,
    TEST_OFF
  } state_e;

  state_e state;
  logic [2:0] guard;
  logic guard_done;
  logic armed;
  logic start_previous;
  logic start_pending;
  logic after_run;
  logic fail_seen;

  logic [2:0] element;
  logic phase;
  logic [8:0] address;
  logic two_ops;
  logic op_write;
  logic op_invert;
  logic address_done;
  logic march_done;

  // every guard is eight cycles, well over the two cycles without access
  // that the macros need around an A_BIST_EN edge, and over the reset
  // synchronizers' delay after the hold
  assign guard_done = guard == 3'd7;

  // march c- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign op_write = element == 3'd0 || (two_ops && phase);
  assign op_invert = (element == 3'd1 || element == 3'd3) ? phase :
                     (element == 3'd2 || element == 3'd4) ? !phase : 1'b0;
  assign address_done = !two_ops || phase;
  assign march_done = element == 3'd5 && address == 9'd511;

  // start request
  // edges count only after the settle time that follows reset, to keep a
  // start pin held high through reset from starting a run; an edge during a
  // run is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      start_pending <= 1'b0;
    end else begin
      start_previous <= mbist_start_sync;
      if (armed && !mbist_hold && !after_run && mbist_start_sync && !start_previous) begin
        start_pending <= 1'b1;
      end else if (state == IDLE) begin
        start_pending <= 1'b0;
      end
    end
  end

  // sequence, clocked only outside idle
  assign running = state != IDLE || start_pending;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      guard <= '0;
      armed <= 1'b0;
      after_run <= 1'b0;
      mbist_hold <= 1'b0;
      clear_start <= 1'b0;
      mbist_done <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      mbist <= '0;
    end else begin
      clear_start <= 1'b0;
      guard <= guard_done ? guard : guard + 3'd1;
      mbist.access <= 1'b0;
      mbist.write <= 1'b0;
      mbist.compare <= 1'b0;
      mbist.invert <= 1'b0;
      mbist.addr <= '0;

      case (state)
        SETTLE: begin
          if (guard_done) begin
            armed <= 1'b1;
            clear_start <= 1'b1;
            guard <= '0;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          if (guard_done && clear_done) begin
            mbist_done <= after_run;
            after_run <= 1'b0;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start_pending) begin
            mbist_hold <= 1'b1;
            mbist_done <= 1'b0;
            guard <= '0;
            state <= HOLD;
          end
        end

        HOLD: begin
          if (guard_done && engines_idle) begin
            mbist.test <= 1'b1;
            guard <= '0;
            state <= TEST_ON;
          end
        end

        TEST_ON: begin
          if (guard_done) begin
            mbist.bist_en <= 1'b1;
            guard <= '0;
            state <= ENABLE_ON;
          end
        end

        ENABLE_ON: begin
          if (guard_done) begin
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            state <= MARCH;
          end
        end

        MARCH: begin
          mbist.access <= 1'b1;
          mbist.write <= op_write;
          mbist.compare <= !op_write;
          mbist.invert <= op_invert;
          mbist.addr <= (element == 3'd3 || element == 3'd4) ? ~address : address;
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            address <= address + 9'd1;
          end
          if (address_done && address == 9'd511) begin
            element <= element + 3'd1;
          end
          if (address_done && march_done) begin
            guard <= '0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (guard_done) begin
            mbist.bist_en <= 1'b0;
            guard <= '0;
            state <= ENABLE_OFF;
          end
        end

        ENABLE_OFF: begin
          if (guard_done) begin
            mbist.test <= 1'b0;
            guard <= '0;
            state <= TEST_OFF;
          end
        end

        TEST_OFF: begin
          if (guard_done) begin
            mbist_hold <= 1'b0;
            after_run <= 1'b1;
            guard <= '0;
            state <= SETTLE;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // result
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      fail_seen <= |collar_fail;
      if (state == IDLE && start_pending) begin
        mbist_fail <= 1'b0;
      end else if (mbist.bist_en && fail_seen) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
