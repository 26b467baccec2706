module bank_engine #(
  parameter int DATA_BITS = 64,
  parameter int REQUESTERS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_hold,
  input  logic clear_active,
  input  logic [8:0] clear_address,
  input  logic [REQUESTERS-1:0] request,
  input  logic [REQUESTERS-1:0][8:0] address,
  input  logic [REQUESTERS-1:0] read_op,
  input  logic [REQUESTERS-1:0] write_op,
  input  logic [REQUESTERS-1:0][DATA_BITS-1:0] write_data,
  input  logic [REQUESTERS-1:0] write_enable,
  output logic [REQUESTERS-1:0] grant,
  output logic [REQUESTERS-1:0] data_valid,
  output logic [DATA_BITS-1:0] read_data,
  output logic busy,
  input  oam_pkg::mbist_bus_t mbist,
  output logic mbist_fail
);

  logic [REQUESTERS-1:0] owner;
  logic [8:0] owner_address;
  logic modify_wait;
  logic modify_write;
  logic [REQUESTERS-1:0] read_stage1;
  logic [REQUESTERS-1:0] read_stage2;
  logic [REQUESTERS-1:0] granted_rmw;

  logic memory_request;
  logic memory_write;
  logic [8:0] memory_address;
  logic [DATA_BITS-1:0] memory_write_data;
  logic [DATA_BITS-1:0] memory_read_data;
  logic [8:0] grant_address;
  logic [DATA_BITS-1:0] grant_data;
  logic grant_read;
  logic grant_write;
  logic [DATA_BITS-1:0] owner_data;
  logic owner_write;

  // fixed priority, lowest index first
  // A read-modify-write holds the port for its read, wait and write cycles, so no other request
  // can see the entry between them.
  always_comb begin
    grant = '0;
    if (!clear_hold && !clear_active && !modify_wait && !modify_write) begin
      for (int i = REQUESTERS - 1; i >= 0; i--) begin
        if (request[i]) begin
          grant = '0;
          grant[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant_address = '0;
    grant_data = '0;
    grant_read = 1'b0;
    grant_write = 1'b0;
    owner_data = '0;
    owner_write = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        grant_address = address[i];
        grant_data = write_data[i];
        grant_read = read_op[i];
        grant_write = write_op[i];
      end
      if (owner[i]) begin
        owner_data = write_data[i];
        owner_write = write_enable[i];
      end
    end
  end

  assign granted_rmw = (grant_read && grant_write) ? grant : '0;

  // macro port
  always_comb begin
    memory_request = 1'b0;
    memory_write = 1'b0;
    memory_address = grant_address;
    memory_write_data = grant_data;
    if (clear_active) begin
      memory_request = 1'b1;
      memory_write = 1'b1;
      memory_address = clear_address;
      memory_write_data = '0;
    end else if (modify_write) begin
      memory_request = owner_write;
      memory_write = 1'b1;
      memory_address = owner_address;
      memory_write_data = owner_data;
    end else if (|grant) begin
      memory_request = 1'b1;
      memory_write = grant_write && !grant_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      owner_address <= '0;
      modify_wait <= 1'b0;
      modify_write <= 1'b0;
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      modify_write <= modify_wait;
      modify_wait <= |granted_rmw;
      if (|granted_rmw) begin
        owner <= granted_rmw;
        owner_address <= grant_address;
      end else if (modify_write) begin
        owner <= '0;
      end
      read_stage1 <= grant_read ? grant : '0;
      read_stage2 <= read_stage1;
    end
  end

  // read data registered at the macro
  always_ff @(posedge clk) begin
    if (|read_stage1) begin
      read_data <= memory_read_data;
    end
  end

  assign data_valid = read_stage2;
  assign busy = modify_wait || modify_write || |read_stage1 || |read_stage2;

  generate
    if (DATA_BITS == 32) begin : g_narrow
      sram_512x32 memory (
        .clk(clk),
        .req(memory_request),
        .write(memory_write),
        .addr(memory_address),
        .wdata(memory_write_data),
        .rdata(memory_read_data),
        .mbist(mbist),
        .mbist_fail(mbist_fail)
      );
    end else begin : g_wide
      sram_512x64 memory (
        .clk(clk),
        .req(memory_request),
        .write(memory_write),
        .addr(memory_address),
        .wdata(memory_write_data),
        .rdata(memory_read_data),
        .mbist(mbist),
        .mbist_fail(mbist_fail)
      );
    end
  endgenerate

endmodule
