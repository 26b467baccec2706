module cell_parser
  import oam_pkg::*;
  import direction_pkg::*;
#(
  parameter bit DIR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [7:0] in_byte,
  input  logic in_soc,
  input  logic in_valid,
  input  logic in_port_up,
  output logic alloc_request,
  output logic alloc_user,
  input  logic alloc_ok,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  output logic write_valid,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic [WORD_BITS-1:0] write_word,
  output logic [15:0] write_data,
  output logic write_last,
  output logic finish_valid,
  output logic [SLOT_BITS-1:0] finish_slot,
  output logic abort_valid,
  output logic [SLOT_BITS-1:0] abort_slot,
  output cell_job_t job,
  output logic job_valid,
  input  logic job_take,
  output logic [7:0] cfg_byte,
  output logic [5:0] cfg_index,
  output logic cfg_valid,
  output logic cfg_abort,
  output logic fifo_drop,
  output logic crc_error,
  output logic runt,
  output logic reserved_drop,
  output logic cell_in,
  output logic slot_freed,
  output logic at_class_byte,
  output logic active
);

  logic in_cell;
  logic [5:0] index;
  logic [7:0] header0;
  logic [7:0] header1;
  logic [7:0] header2;
  logic [7:0] pair_high;
  logic stored;
  logic config_cell;
  logic [SLOT_BITS-1:0] slot;
  cell_class_e cell_class;
  cell_header_t header;
  logic [9:0] crc;
  logic [15:0] bip;
  logic [47:0] oam;
  logic deferred;
  logic [15:0] deferred_data;

  logic [7:0] data;
  logic soc;
  logic valid;
  logic byte_ok;
  logic start;
  logic data_byte;
  logic drop_current;
  logic idle_so_far;
  logic [5:0] payload_index;
  logic [9:0] crc_next;
  logic [15:0] bip_next;
  cell_header_t new_header;
  cell_class_e new_class;
  logic oam_class;

  // input register, away from the port reader's output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
      soc <= 1'b0;
      valid <= 1'b0;
    end else begin
      data <= in_byte;
      soc <= in_soc;
      valid <= in_valid;
    end
  end

  assign byte_ok = valid && in_port_up && enable;
  assign start = byte_ok && soc;
  assign data_byte = byte_ok && !soc && in_cell;
  assign drop_current = in_cell && (start || !in_port_up || !enable);
  assign payload_index = index - 6'd5;

  // a cut-short header that may still be an idle cell's is not a runt
  assign idle_so_far = index <= 6'd3 && header0 == 8'h00 && (index < 6'd2 || header1 == 8'h00)
                       && (index < 6'd3 || header2 == 8'h00);

  // header and class at byte 3
  assign new_header.vpi = {header0, header1[7:4]};
  assign new_header.vci = {header1[3:0], header2, data[7:4]};
  assign new_header.pti = data[3:1];
  assign new_header.clp = data[0];

  always_comb begin
    if (new_header.vpi == CFG_VPI && new_header.vci == 16'd0) begin
      new_class = CLS_IDLE;
    end else if (new_header.vpi == CFG_VPI && new_header.vci == CFG_VCI) begin
      new_class = DIR ? CLS_CONFIG : CLS_RESERVED;
    end else if (new_header.vci == 16'd3) begin
      new_class = CLS_F4_SEG;
    end else if (new_header.vci == 16'd4) begin
      new_class = CLS_F4_E2E;
    end else if (new_header.pti == 3'b100) begin
      new_class = CLS_F5_SEG;
    end else if (new_header.pti == 3'b101) begin
      new_class = CLS_F5_E2E;
    end else begin
      new_class = CLS_USER;
    end
  end

  assign alloc_request = data_byte && index == 6'd3 && new_class != CLS_IDLE && new_class != CLS_CONFIG
                         && new_class != CLS_RESERVED;
  assign alloc_user = new_class == CLS_USER;
  assign oam_class = cell_class == CLS_F4_SEG || cell_class == CLS_F4_E2E || cell_class == CLS_F5_SEG
                     || cell_class == CLS_F5_E2E;

  // payload checks
  assign crc_next = crc10_byte(crc, data);
  always_comb begin
    bip_next = bip;
    if (payload_index[0]) begin
      bip_next[7:0] = bip[7:0] ^ data;
    end else begin
      bip_next[15:8] = bip[15:8] ^ data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cell <= 1'b0;
      index <= '0;
      header0 <= '0;
      header1 <= '0;
      header2 <= '0;
      pair_high <= '0;
      stored <= 1'b0;
      config_cell <= 1'b0;
      slot <= '0;
      cell_class <= CLS_IDLE;
      header <= '0;
      crc <= '0;
      bip <= '0;
      oam <= '0;
      deferred <= 1'b0;
      deferred_data <= '0;
      write_valid <= 1'b0;
      write_slot <= '0;
      write_word <= '0;
      write_data <= '0;
      write_last <= 1'b0;
      abort_valid <= 1'b0;
      abort_slot <= '0;
      job <= '0;
      job_valid <= 1'b0;
      cfg_byte <= '0;
      cfg_index <= '0;
      cfg_valid <= 1'b0;
      cfg_abort <= 1'b0;
      fifo_drop <= 1'b0;
      crc_error <= 1'b0;
      runt <= 1'b0;
      reserved_drop <= 1'b0;
      cell_in <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      abort_valid <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_abort <= 1'b0;
      fifo_drop <= 1'b0;
      crc_error <= 1'b0;
      runt <= 1'b0;
      reserved_drop <= 1'b0;
      cell_in <= 1'b0;
      slot_freed <= 1'b0;
      if (job_take) begin
        job_valid <= 1'b0;
      end

      // second header word one cycle after the first
      if (deferred) begin
        deferred <= 1'b0;
        write_valid <= 1'b1;
        write_slot <= slot;
        write_word <= 5'd1;
        write_data <= deferred_data;
      end

      // early soc, port down or table clear
      if (drop_current) begin
        in_cell <= 1'b0;
        deferred <= 1'b0;
        stored <= 1'b0;
        config_cell <= 1'b0;
        runt <= start && !idle_so_far;
        if (stored) begin
          abort_valid <= 1'b1;
          abort_slot <= slot;
        end
        cfg_abort <= config_cell;
      end

      if (start) begin
        in_cell <= 1'b1;
        index <= 6'd1;
        header0 <= data;
        crc <= '0;
        bip <= '0;
        stored <= 1'b0;
        config_cell <= 1'b0;
      end else if (data_byte) begin
        index <= index + 6'd1;
        case (index)
          6'd1: header1 <= data;
          6'd2: header2 <= data;
          6'd3: begin
            header <= new_header;
            cell_class <= new_class;
            if (new_class == CLS_IDLE) begin
              in_cell <= 1'b0;
              slot_freed <= 1'b1;
            end else begin
              cell_in <= 1'b1;
              if (new_class == CLS_CONFIG) begin
                config_cell <= 1'b1;
              end else if (new_class == CLS_RESERVED) begin
                reserved_drop <= 1'b1;
                slot_freed <= 1'b1;
              end else if (alloc_ok) begin
                stored <= 1'b1;
                slot <= alloc_slot;
                write_valid <= 1'b1;
                write_slot <= alloc_slot;
                write_word <= 5'd0;
                write_data <= {header0, header1};
                deferred <= 1'b1;
                deferred_data <= {header2, data};
              end else begin
                fifo_drop <= 1'b1;
              end
            end
          end
          default: begin
            if (index >= 6'd5) begin
              crc <= crc_next;
              bip <= bip_next;
              // Payload bytes 0 to 5 are shifted in. A write at a variable byte offset was lowered
              // by synthesis to a part-select at a negative offset, which simulation reads as zero.
              if (payload_index < 6'd6) begin
                oam <= {oam[39:0], data};
              end
              if (config_cell) begin
                cfg_valid <= 1'b1;
                cfg_index <= payload_index;
                cfg_byte <= data;
              end
            end
            if (!index[0]) begin
              pair_high <= data;
            end else begin
              write_valid <= stored;
              write_slot <= slot;
              write_word <= index[5:1];
              write_data <= {pair_high, data};
            end
            if (index == 6'd52) begin
              in_cell <= 1'b0;
              config_cell <= 1'b0;
              write_valid <= stored;
              write_slot <= slot;
              write_word <= 5'd26;
              write_data <= {data, 8'h00};
              write_last <= stored;
              if (stored) begin
                job_valid <= 1'b1;
                job.header <= header;
                job.cell_class <= cell_class;
                job.crc_ok <= crc_next == 10'd0;
                job.bip <= bip_next;
                job.oam <= oam;
                job.slot <= slot;
                crc_error <= oam_class && crc_next != 10'd0;
              end
            end
          end
        endcase
      end
    end
  end

  assign at_class_byte = in_cell && index == 6'd3;

  // the last byte of a stored cell is taken, so the cell can no longer be cut
  assign finish_valid = data_byte && index == 6'd52 && stored;
  assign finish_slot = slot;

  // pulses must see one more clock to return low
  assign active = valid || in_cell || deferred || write_valid || job_valid || abort_valid || cfg_valid || cfg_abort
                  || fifo_drop || crc_error || runt || reserved_drop || cell_in || slot_freed;

endmodule
