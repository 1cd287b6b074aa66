// AXI4-Lite slave
module rdo_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_aresetn,
  input  logic        core_rst_n,
  input  logic        rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic slave_reset;
  logic core_down;
  logic write_ready;
  logic read_ready;
  logic write_offer;
  logic write_take;
  logic read_take;
  logic accept;
  logic cut;
  logic reply;

  // Clear the handshake state from the first edge that samples the AXI reset
  assign slave_reset = ~axi_rst_n | ~s_axi_aresetn;
  assign core_down   = ~core_rst_n | ~rst_n;

  // Offer ready for one cycle to a valid request, the write first
  assign write_offer = s_axi_awvalid & s_axi_wvalid;
  assign accept      = ~write_ready & ~read_ready & ~request & ~s_axi_bvalid & ~s_axi_rvalid & ~core_busy & ~core_down;
  assign write_take  = write_ready & write_offer;
  assign read_take   = read_ready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= accept & write_offer;
      read_ready  <= accept & s_axi_arvalid & ~write_offer;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // Hold the access for the core domain
  always_ff @(posedge axi_clk) begin
    if (write_take) begin
      request_write <= 1'b1;
      request_addr  <= s_axi_awaddr;
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end else if (read_take) begin
      request_write <= 1'b0;
      request_addr  <= s_axi_araddr;
    end
  end

  // End the access on the core's acknowledge, or with SLVERR when a core reset cuts it
  assign cut   = (request | write_take | read_take) & core_down;
  assign reply = request & core_ack;

  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      request <= 1'b0;
    end else if (write_take || read_take) begin
      request <= ~core_down;
    end else if (cut || reply) begin
      request <= 1'b0;
    end
  end

  // Write response
  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      s_axi_bvalid <= 1'b0;
    end else if (s_axi_bvalid) begin
      s_axi_bvalid <= ~s_axi_bready;
    end else begin
      s_axi_bvalid <= (cut | reply) & (request ? request_write : write_take);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      s_axi_bresp <= OKAY;
    end else if (cut) begin
      s_axi_bresp <= SLVERR;
    end else if (reply) begin
      s_axi_bresp <= core_error ? SLVERR : OKAY;
    end
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      s_axi_rvalid <= 1'b0;
    end else if (s_axi_rvalid) begin
      s_axi_rvalid <= ~s_axi_rready;
    end else begin
      s_axi_rvalid <= (cut | reply) & (request ? ~request_write : read_take);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      s_axi_rresp <= OKAY;
    end else if (cut) begin
      s_axi_rresp <= SLVERR;
    end else if (reply) begin
      s_axi_rresp <= core_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (cut) begin
      s_axi_rdata <= '0;
    end else if (reply) begin
      s_axi_rdata <= core_rdata;
    end
  end

endmodule
