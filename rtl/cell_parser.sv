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
  input  stage_position_t in_position,
  input  logic in_port_up,
  output cell_job_t job,
  output logic job_valid,
  input  logic job_take,
  output cell_tail_t tail,
  output logic tail_valid,
  input  logic tail_take,
  input  logic tail_wait,
  output logic [7:0] cfg_byte,
  output logic [5:0] cfg_index,
  output logic cfg_valid,
  output logic cfg_abort,
  output logic crc_error,
  output logic runt,
  output logic reserved_drop,
  output logic cell_in,
  output logic slot_freed,
  output logic tail_near,
  output logic active
);

  logic in_cell;
  logic [5:0] index;
  logic [7:0] header0;
  logic [7:0] header1;
  logic [7:0] header2;
  logic issued;
  logic config_cell;
  stage_position_t position;
  cell_class_e cell_class;
  logic [9:0] crc;
  logic [15:0] bip;
  logic [47:0] oam;

  logic [7:0] data;
  logic soc;
  logic valid;
  stage_position_t data_position;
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
  logic tracked_class;
  logic job_load;
  logic tail_load;
  logic tail_late;

  // input register, away from the port reader's output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
      soc <= 1'b0;
      valid <= 1'b0;
      data_position <= '0;
    end else begin
      data <= in_byte;
      soc <= in_soc;
      valid <= in_valid;
      data_position <= in_position;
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

  assign tracked_class = new_class != CLS_IDLE && new_class != CLS_CONFIG && new_class != CLS_RESERVED;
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
      issued <= 1'b0;
      config_cell <= 1'b0;
      position <= '0;
      cell_class <= CLS_IDLE;
      crc <= '0;
      bip <= '0;
      oam <= '0;
      job <= '0;
      job_valid <= 1'b0;
      tail <= '0;
      tail_valid <= 1'b0;
      tail_late <= 1'b0;
      cfg_byte <= '0;
      cfg_index <= '0;
      cfg_valid <= 1'b0;
      cfg_abort <= 1'b0;
      crc_error <= 1'b0;
      runt <= 1'b0;
      reserved_drop <= 1'b0;
      cell_in <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      cfg_abort <= 1'b0;
      crc_error <= 1'b0;
      runt <= 1'b0;
      reserved_drop <= 1'b0;
      cell_in <= 1'b0;
      slot_freed <= 1'b0;
      if (job_take) begin
        job_valid <= 1'b0;
      end
      if (tail_take) begin
        tail_valid <= 1'b0;
      end
      if (tail_late && !tail_wait) begin
        tail_late <= 1'b0;
        tail_valid <= 1'b1;
      end

      // early soc, port down or table clear
      // A header that the sequencer has not taken yet is withdrawn, and one
      // that it has taken gets a cut tail, so the cell stays in staging.
      if (drop_current) begin
        in_cell <= 1'b0;
        issued <= 1'b0;
        config_cell <= 1'b0;
        runt <= start && !idle_so_far;
        cfg_abort <= config_cell;
        if (issued) begin
          if (job_valid && !job_take) begin
            job_valid <= 1'b0;
          end else begin
            tail_valid <= 1'b1;
            tail.cut <= 1'b1;
          end
        end
      end

      if (start) begin
        in_cell <= 1'b1;
        index <= 6'd1;
        header0 <= data;
        position <= data_position;
        crc <= '0;
        bip <= '0;
        issued <= 1'b0;
        config_cell <= 1'b0;
      end else if (data_byte) begin
        index <= index + 6'd1;
        case (index)
          6'd1: header1 <= data;
          6'd2: header2 <= data;
          6'd3: begin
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
              end
            end
            if (tracked_class) begin
              issued <= 1'b1;
              job_valid <= 1'b1;
              job.header <= new_header;
              job.cell_class <= new_class;
              job.position <= position;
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
            if (index == 6'd52) begin
              in_cell <= 1'b0;
              issued <= 1'b0;
              config_cell <= 1'b0;
              if (issued) begin
                tail_valid <= !tail_wait;
                tail_late <= tail_wait;
                tail.cut <= 1'b0;
                tail.crc_ok <= crc_next == 10'd0;
                tail.bip <= bip_next;
                tail.oam <= oam;
                crc_error <= oam_class && crc_next != 10'd0;
              end
            end
          end
        endcase
      end
    end
  end

  // Twenty bytes take at least twenty cycles to cross, which covers a repeated lookup and peek.
  // A write let past a stopped cell can be granted just before the rest of
  // the cell is seen at the port. Its tail then waits for tail_wait to fall,
  // so that the repeated lookup has ended when the tail is shown.
  assign tail_near = in_cell && issued && index >= 6'(CELL_BYTES - 20) || tail_late;

  // pulses must see one more clock to return low
  assign active = valid || in_cell || job_valid || tail_valid || cfg_valid || cfg_abort || crc_error || runt
                  || reserved_drop || cell_in || slot_freed || tail_late;

  // the sequencer takes a header and a tail before the next ones are due
  assign job_load = data_byte && index == 6'd3 && tracked_class;
  assign tail_load = (drop_current && issued && !(job_valid && !job_take)) || (data_byte && index == 6'd52 && issued);

  job_kept: assert property (@(posedge clk) disable iff (!rst_n) job_load |-> !job_valid || job_take);
  tail_kept: assert property (@(posedge clk) disable iff (!rst_n) tail_load |-> !tail_valid || tail_take);

endmodule
