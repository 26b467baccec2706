module user_fifo
  import oam_pkg::*;
  import direction_pkg::*;
#(
  parameter bit DIR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic claim_request,
  input  logic claim_waiting,
  output logic claim_ok,
  input  logic write_valid,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [15:0] write_data,
  input  logic marker_request,
  input  marker_t marker,
  output logic marker_ok,
  output logic marker_busy,
  output logic [3:0] cells,
  output logic [3:0] free_slots,
  output logic user_ready,
  input  logic user_start,
  output logic [7:0] user_byte,
  output logic user_byte_valid,
  input  logic user_byte_take,
  input  logic user_first_take,
  output logic fpm_valid,
  output build_req_t fpm_request,
  input  logic fpm_take,
  output logic busy,
  input  mbist_bus_t mbist,
  output logic mbist_fail
);

  localparam int SLOTS = FIFO_CELLS;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_USER,
    READ_MARKER,
    READ_FPM
  } read_state_e;

  // slot state
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] is_marker;

  // the cell now handed off from staging
  logic filling;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [WORD_BITS-1:0] fill_words;

  // cell order
  logic [SLOT_BITS-1:0] order [16];
  logic [3:0] order_write;
  logic [3:0] order_read;
  logic [4:0] order_count;

  // marker writer
  logic [SLOT_BITS-1:0] marker_slot;
  logic [2:0] marker_index;
  logic [79:0] marker_words;

  // reader
  read_state_e read_state;
  logic [WORD_BITS-1:0] read_word;
  logic read_pending;
  logic [15:0] memory_read_data;
  logic [15:0] word_queue [4];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic low_byte;
  logic [5:0] byte_index;
  logic [2:0] marker_received;
  logic [79:0] fpm_words;

  logic [SLOTS-1:0] free;
  logic [SLOT_BITS-1:0] lowest_free;
  logic [SLOT_BITS-1:0] highest_free;
  logic any_free;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOTS-1:0] head_mask;
  logic [SLOT_BITS-1:0] head_next;
  logic [SLOT_BITS-1:0] push_slot;
  logic push;
  logic head_marker;
  logic head_done;
  logic head_valid;
  logic head_user_ok;
  logic word_written;
  logic claim_now;
  logic marker_now;
  logic [SLOTS-1:0] release_mask;
  logic pop;
  logic prime;
  logic start_user;
  logic start_marker;
  logic fetch;
  logic word_ready;
  logic last_byte;
  logic byte_taken;
  logic pop_word;
  logic memory_write;
  logic [FIFO_ADDR_BITS-1:0] memory_write_address;
  logic [15:0] memory_write_data;
  logic [FIFO_ADDR_BITS-1:0] memory_read_address;

  assign free = ~used;

  always_comb begin
    lowest_free = '0;
    highest_free = '0;
    any_free = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        lowest_free = SLOT_BITS'(i);
        any_free = 1'b1;
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (free[i]) begin
        highest_free = SLOT_BITS'(i);
      end
    end
  end

  always_comb begin
    cells = '0;
    for (int i = 0; i < SLOTS; i++) begin
      cells = cells + 4'(used[i]);
    end
  end
  assign free_slots = 4'(SLOTS) - cells;

  // places: a handed-off cell takes the lowest free one and a marker the highest
  // Both claims come from the cell sequencer, which asks for the next cell's place only after the
  // block's last cell has placed its marker, so they never meet in one cycle. A marker leaves the
  // last place to a cell whose tail already waits, and its block then grows by that cell.
  assign claim_ok = any_free && !marker_now;
  assign claim_now = claim_request && claim_ok;
  assign marker_ok = (free_slots >= 4'd2 || (free_slots == 4'd1 && !claim_waiting)) && !marker_busy
                     && !marker_now && (DIR || cells < 4'(RX_INSERT_LIMIT));

  // The head slot is kept in registers, binary and one-hot, to keep the order queue's read mux
  // off the paths that start a cell.
  assign push = claim_now || marker_now;
  assign push_slot = marker_now ? highest_free : lowest_free;

  always_comb begin
    head_next = head_slot;
    if (pop) begin
      head_next = order_count >= 5'd2 ? order[order_read + 4'd1] : push_slot;
    end else if (order_count == 5'd0) begin
      head_next = push_slot;
    end
  end

  assign head_valid = order_count != 5'd0;
  assign head_marker = |(head_mask & is_marker);
  assign head_done = |(head_mask & done);

  // cut-through: a word of the cell in hand-off is read a cycle after it was written at the earliest
  assign word_written = head_done || (filling && head_slot == fill_slot && read_word < fill_words);
  assign head_user_ok = head_valid && !head_marker;
  assign user_ready = read_state == READ_IDLE && head_user_ok && queue_count != 3'd0;

  // reader word fetch
  assign prime = read_state == READ_IDLE && head_user_ok && read_word < 5'd2 && word_written;
  assign start_user = user_ready && user_start;
  assign start_marker = read_state == READ_IDLE && head_valid && head_marker && head_done;

  always_comb begin
    word_ready = 1'b0;
    if (read_state == READ_USER) begin
      word_ready = read_word < 5'(CELL_WORDS) && (3'(queue_count) + 3'(read_pending)) < 3'd4 && word_written;
    end else if (read_state == READ_MARKER) begin
      word_ready = read_word < 5'd5;
    end
  end
  assign fetch = prime || start_marker || word_ready;

  assign user_byte = low_byte ? word_queue[queue_read][7:0] : word_queue[queue_read][15:8];
  assign user_byte_valid = (read_state == READ_IDLE || read_state == READ_USER) && queue_count != 3'd0;
  assign last_byte = byte_index == 6'd52;
  assign byte_taken = user_byte_valid && (user_byte_take || user_first_take);
  assign pop_word = user_byte_valid && user_byte_take && (low_byte || last_byte);

  assign fpm_valid = read_state == READ_FPM;
  assign fpm_request.header = fpm_words[79:48];
  assign fpm_request.head = {fpm_words[47:0], {6{FILL_BYTE}}};

  // slot release
  always_comb begin
    release_mask = '0;
    pop = 1'b0;
    if (read_state == READ_USER && user_byte_valid && user_byte_take && last_byte) begin
      release_mask = head_mask;
      pop = 1'b1;
    end
    if (read_state == READ_FPM && fpm_take) begin
      release_mask = head_mask;
      pop = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      done <= '0;
      is_marker <= '0;
      for (int i = 0; i < 16; i++) begin
        order[i] <= '0;
      end
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      head_slot <= '0;
      head_mask <= SLOTS'(1);
      filling <= 1'b0;
      fill_slot <= '0;
      fill_words <= '0;
      marker_busy <= 1'b0;
      marker_now <= 1'b0;
      marker_slot <= '0;
      marker_index <= '0;
      marker_words <= '0;
    end else begin
      used <= used & ~release_mask;
      done <= done & ~release_mask;
      is_marker <= is_marker & ~release_mask;

      // hand-off from staging
      if (claim_now) begin
        used[lowest_free] <= 1'b1;
        filling <= 1'b1;
        fill_slot <= lowest_free;
        fill_words <= '0;
      end
      if (write_valid) begin
        fill_words <= fill_words + 5'd1;
        if (write_word == 5'(CELL_WORDS - 1)) begin
          filling <= 1'b0;
          done[fill_slot] <= 1'b1;
        end
      end

      // order queue
      if (push) begin
        order[order_write] <= push_slot;
      end
      if (marker_now) begin
        used[highest_free] <= 1'b1;
        is_marker[highest_free] <= 1'b1;
        marker_busy <= 1'b1;
        marker_slot <= highest_free;
        marker_index <= '0;
      end
      marker_now <= marker_request && marker_ok;
      if (marker_request && marker_ok) begin
        marker_words <= {marker.header, OAM_FPM, marker.mcsn, marker.tuc, marker.bip};
      end
      order_write <= order_write + 4'(push);
      order_read <= order_read + 4'(pop);
      order_count <= order_count + 5'(push) - 5'(pop);
      head_slot <= head_next;
      head_mask <= SLOTS'(1) << head_next;

      // marker words go in the gaps between parser writes
      if (marker_busy && !write_valid) begin
        marker_words <= {marker_words[63:0], 16'h0000};
        marker_index <= marker_index + 3'd1;
        if (marker_index == 3'd4) begin
          marker_busy <= 1'b0;
          done[marker_slot] <= 1'b1;
        end
      end
    end
  end

  // reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_word <= '0;
      read_pending <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        word_queue[i] <= '0;
      end
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      low_byte <= 1'b0;
      byte_index <= '0;
      marker_received <= '0;
      fpm_words <= '0;
    end else begin
      read_pending <= fetch;
      if (fetch) begin
        read_word <= read_word + 5'd1;
      end
      if (byte_taken) begin
        byte_index <= byte_index + 6'd1;
        low_byte <= !low_byte;
      end

      case (read_state)
        READ_IDLE: begin
          marker_received <= '0;
          if (start_marker) begin
            read_state <= READ_MARKER;
          end else if (start_user) begin
            read_state <= READ_USER;
          end
        end
        READ_USER: begin
          if (user_byte_valid && user_byte_take && last_byte) begin
            read_state <= READ_IDLE;
          end
        end
        READ_MARKER: begin
          if (read_pending) begin
            fpm_words <= {fpm_words[63:0], memory_read_data};
            marker_received <= marker_received + 3'd1;
            if (marker_received == 3'd4) begin
              read_state <= READ_FPM;
            end
          end
        end
        default: begin
          if (fpm_take) begin
            read_state <= READ_IDLE;
            read_word <= '0;
          end
        end
      endcase

      // word queue, loaded straight from the macro
      if (read_pending && read_state != READ_MARKER) begin
        word_queue[queue_write] <= memory_read_data;
        queue_write <= queue_write + 2'd1;
      end
      if (pop_word) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(read_pending && read_state != READ_MARKER) - 3'(pop_word);

      // the cell has left
      if (read_state == READ_USER && user_byte_valid && user_byte_take && last_byte) begin
        read_word <= '0;
        byte_index <= '0;
        low_byte <= 1'b0;
        queue_read <= '0;
        queue_write <= '0;
        queue_count <= '0;
      end
    end
  end

  // macro ports
  assign memory_write = write_valid || marker_busy;
  assign memory_write_address = write_valid ? slot_base(fill_slot) + FIFO_ADDR_BITS'(write_word)
                                            : slot_base(marker_slot) + FIFO_ADDR_BITS'(marker_index);
  assign memory_write_data = write_valid ? write_data : marker_words[79:64];
  assign memory_read_address = slot_base(head_slot) + FIFO_ADDR_BITS'(read_word);

  sram_256x16 memory (
    .clk(clk),
    .write(memory_write),
    .write_addr(memory_write_address),
    .wdata(memory_write_data),
    .read(fetch),
    .read_addr(memory_read_address),
    .rdata(memory_read_data),
    .mbist(mbist),
    .mbist_fail(mbist_fail)
  );

  assign busy = |used || marker_busy || read_state != READ_IDLE || read_pending;

  // the egress never reads a word of a cell before the hand-off has written it
  word_before_write: assert property (@(posedge clk) disable iff (!rst_n)
    fetch && read_state != READ_MARKER && !start_marker |-> head_done
      || (filling && head_slot == fill_slot && read_word < fill_words));

  // the hand-off never starts while the previous one still writes
  claim_after_fill: assert property (@(posedge clk) disable iff (!rst_n)
    claim_now |-> !filling || (write_valid && write_word == 5'(CELL_WORDS - 1)));

endmodule
