module user_fifo
  import oam_pkg::*;
  import direction_pkg::*;
#(
  parameter bit DIR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic alloc_request,
  input  logic alloc_user,
  input  logic parser_at_class,
  output logic alloc_ok,
  output logic [SLOT_BITS-1:0] alloc_slot,
  input  logic write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [15:0] write_data,
  input  logic write_last,
  input  logic finish_valid,
  input  logic [SLOT_BITS-1:0] finish_slot,
  input  logic abort_valid,
  input  logic [SLOT_BITS-1:0] abort_slot,
  input  logic sequencer_active,
  output logic enqueue_pending,
  input  logic decide_valid,
  input  logic [SLOT_BITS-1:0] decide_slot,
  input  logic decide_pass,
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
  logic [SLOTS-1:0] pass;
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] dropped;
  logic [SLOTS-1:0] is_marker;

  // cell order
  logic [SLOT_BITS-1:0] order [16];
  logic [3:0] order_write;
  logic [3:0] order_read;
  logic [4:0] order_count;
  logic [SLOT_BITS-1:0] pending_slot;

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
  logic head_dropped;
  logic head_done;
  logic head_complete;
  logic head_valid;
  logic head_user_ok;
  logic alloc_now;
  logic marker_now;
  logic enqueue_now;
  logic [SLOTS-1:0] release_mask;
  logic pop;
  logic cancel_pending;
  logic prime;
  logic flush;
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

  // allocation: the parser takes the lowest free slot and a marker the highest
  assign alloc_ok = any_free && !enqueue_pending && !(marker_now && free_slots == 4'd1);
  assign alloc_slot = lowest_free;
  assign alloc_now = alloc_request && alloc_ok;
  // A marker is placed one cycle after the block ends, off the open block update path. The
  // last free slot goes to a marker only while the parser cannot claim it in the same cycle.
  assign marker_ok = (free_slots >= 4'd2 || (free_slots == 4'd1 && !parser_at_class)) && !marker_busy
                     && !marker_now && (DIR || cells < 4'(RX_INSERT_LIMIT));

  // a cell joins the order once the cell ahead of it has placed its markers
  assign enqueue_now = enqueue_pending && !sequencer_active && !cancel_pending;

  // The head slot is kept in registers, binary and one-hot, to keep the order queue's read mux
  // off the paths that start a cell.
  assign push = enqueue_now || marker_now;
  assign push_slot = marker_now ? highest_free : pending_slot;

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
  assign head_dropped = |(head_mask & dropped);
  assign head_done = |(head_mask & done);

  // A user cell leaves only once it is whole, so a runt or a cut cell never reaches the egress.
  // The parser's last byte already settles this, two cycles before the slot shows done. Words 0
  // and 1 of the head cell are fetched ahead, so the first byte can go in the cycle that starts
  // the cell.
  assign head_complete = head_done || (finish_valid && |(head_mask & (SLOTS'(1) << finish_slot)));
  assign head_user_ok = head_valid && !head_marker && |(head_mask & pass) && !head_dropped && head_complete;
  assign user_ready = read_state == READ_IDLE && head_user_ok && queue_count != 3'd0;

  // reader word fetch
  assign prime = read_state == READ_IDLE && head_valid && !head_marker && !head_dropped && read_word < 5'd2;
  assign flush = read_state == READ_IDLE && head_valid && head_dropped;
  assign start_user = user_ready && user_start;
  assign start_marker = read_state == READ_IDLE && head_valid && !head_dropped && head_marker && head_done;

  always_comb begin
    word_ready = 1'b0;
    if (read_state == READ_USER) begin
      word_ready = read_word < 5'(CELL_WORDS) && (3'(queue_count) + 3'(read_pending)) < 3'd4;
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
  assign cancel_pending = abort_valid && enqueue_pending && abort_slot == pending_slot;

  always_comb begin
    release_mask = '0;
    pop = 1'b0;
    if (flush) begin
      release_mask = head_mask;
      pop = 1'b1;
    end
    if (read_state == READ_USER && user_byte_valid && user_byte_take && last_byte) begin
      release_mask = head_mask;
      pop = 1'b1;
    end
    if (read_state == READ_FPM && fpm_take) begin
      release_mask = head_mask;
      pop = 1'b1;
    end
    if (cancel_pending) begin
      release_mask[abort_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      pass <= '0;
      done <= '0;
      dropped <= '0;
      is_marker <= '0;
      for (int i = 0; i < 16; i++) begin
        order[i] <= '0;
      end
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      head_slot <= '0;
      head_mask <= SLOTS'(1);
      enqueue_pending <= 1'b0;
      pending_slot <= '0;
      marker_busy <= 1'b0;
      marker_now <= 1'b0;
      marker_slot <= '0;
      marker_index <= '0;
      marker_words <= '0;
    end else begin
      used <= used & ~release_mask;
      pass <= pass & ~release_mask;
      done <= done & ~release_mask;
      dropped <= dropped & ~release_mask;
      is_marker <= is_marker & ~release_mask;

      // parser allocation
      if (alloc_now) begin
        used[lowest_free] <= 1'b1;
        pass[lowest_free] <= alloc_user;
        enqueue_pending <= 1'b1;
        pending_slot <= lowest_free;
      end

      // parser writes
      if (write_valid && write_last) begin
        done[write_slot] <= 1'b1;
      end

      if (abort_valid) begin
        if (cancel_pending) begin
          enqueue_pending <= 1'b0;
        end else begin
          dropped[abort_slot] <= 1'b1;
        end
      end

      if (decide_valid) begin
        if (decide_pass) begin
          pass[decide_slot] <= 1'b1;
        end else begin
          dropped[decide_slot] <= 1'b1;
        end
      end

      // order queue
      if (enqueue_now) begin
        enqueue_pending <= 1'b0;
      end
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

      // the cell has left, or the head fetched ahead was dropped
      if ((read_state == READ_USER && user_byte_valid && user_byte_take && last_byte) || flush) begin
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
  assign memory_write_address = write_valid ? slot_base(write_slot) + FIFO_ADDR_BITS'(write_word)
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

  assign busy = |used || enqueue_pending || marker_busy || read_state != READ_IDLE || read_pending;

endmodule
