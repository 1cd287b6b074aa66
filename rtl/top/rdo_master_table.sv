// Master context table
module rdo_master_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         commit_valid,
  input  logic [6:0]   commit_addr,
  input  logic [127:0] commit_data,

  input  logic         fork_valid,
  input  logic [6:0]   fork_addr,
  output logic [127:0] fork_data,

  input  logic         cmd_active,
  input  logic         cmd_start,
  input  logic         axi_request,
  input  logic         axi_write,
  input  logic [8:0]   axi_context,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_active,
  output logic         axi_done,
  output logic [31:0]  axi_rdata
);

  logic        axi_grant;
  logic        access_valid;
  logic        merge_valid;
  logic        write_valid;
  logic [63:0] write_word;
  logic [63:0] read_word;
  logic [63:0] merged_word;
  logic [31:0] strobe_bits;
  logic [63:0] strobe_mask;
  logic        axi_bank;
  logic [6:0]  axi_word;
  logic        axi_half;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [6:0]  bank_addr;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][63:0] bank_rdata;

  assign axi_bank = axi_context[8];
  assign axi_word = axi_context[7:1];
  assign axi_half = axi_context[0];

  // Grant an AXI access only while no command runs or starts
  assign axi_grant  = axi_request & ~axi_active & ~cmd_active & ~cmd_start;
  assign axi_active = access_valid | merge_valid | write_valid;

  // Step an AXI access through read, merge and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      merge_valid  <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      access_valid <= axi_grant;
      merge_valid  <= access_valid;
      write_valid  <= merge_valid & axi_write;
    end
  end

  // Select the context and merge the write strobes
  assign read_word = axi_bank ? bank_rdata[1] : bank_rdata[0];
  assign axi_rdata = axi_half ? read_word[63:32] : read_word[31:0];

  assign strobe_bits  = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
  assign strobe_mask  = axi_half ? {strobe_bits, 32'd0} : {32'd0, strobe_bits};
  assign merged_word  = (read_word & ~strobe_mask) | ({axi_wdata, axi_wdata} & strobe_mask);

  always_ff @(posedge clk) begin
    write_word <= merged_word;
  end

  // Answer in the merge cycle, since nothing but a core reset stops the write that follows
  assign axi_done = merge_valid;

  // Share the SRAM ports between commit, fork and AXI
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank] = commit_valid | fork_valid | ((access_valid | write_valid) & (axi_bank == bank[0]));
      bank_write[bank]  = commit_valid | (write_valid & (axi_bank == bank[0]));
      bank_wdata[bank]  = commit_valid ? commit_data[64 * bank +: 64] : write_word;
    end
  end

  always_comb begin
    if (commit_valid) begin
      bank_addr = commit_addr;
    end else if (fork_valid) begin
      bank_addr = fork_addr;
    end else begin
      bank_addr = axi_word;
    end
  end

  assign fork_data = {bank_rdata[1], bank_rdata[0]};

  // Contexts 0 to 255
  rdo_sram_1p_128x64 u_lower (
    .clk   (clk),
    .en    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  // Contexts 256 to 511
  rdo_sram_1p_128x64 u_upper (
    .clk   (clk),
    .en    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

endmodule
