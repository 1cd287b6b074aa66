`timescale 1ns/1ps

// AXI4-Lite fabric master
module rdo_axi_master (
  input  logic        fabric_clk,
  output logic        s_axi_aresetn,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [15:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  import rdo_tb_pkg::*;

  typedef enum int {IDLE, ADDRESS, RESPONSE} phase_t;

  real    output_delay_ns = 1.040;
  longint fabric_cycle = 0;
  int     response_delay_max = 0;
  bit     checks_armed = 0;
  bit [1:0] reset_history = '0;
  int     reset_cycles_left = 10;
  int     reset_length = 0;
  bit     reset_start = 0;
  longint release_cycle = 0;
  int     response_limit = 200;

  // Write channel state
  phase_t      write_phase = IDLE;
  bit          write_request = 0;
  bit          write_done = 0;
  bit          write_cut = 0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  int          write_wait = 0;
  longint      write_offer_cycle = 0;
  longint      write_accept_cycle = 0;

  // Read channel state
  phase_t      read_phase = IDLE;
  bit          read_request = 0;
  bit          read_done = 0;
  bit          read_cut = 0;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          read_wait = 0;
  longint      read_offer_cycle = 0;
  longint      read_accept_cycle = 0;

  bit          held_bvalid = 0;
  bit          held_rvalid = 0;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  initial begin
    s_axi_aresetn = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  // Queue a request and wait for its response
  // One process at a time owns each channel, so concurrent callers take turns.
  bit write_locked = 0;
  bit read_locked = 0;

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       output logic [1:0] response, output bit cut, input logic [3:0] strobe = 4'hF);
    while (write_locked) begin
      @(posedge fabric_clk);
    end
    write_locked = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 0;
    write_cut = 0;
    write_request = 1;
    wait (write_done);
    response = write_response;
    cut = write_cut;
    write_locked = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response, output bit cut);
    while (read_locked) begin
      @(posedge fabric_clk);
    end
    read_locked = 1;
    read_address = address;
    read_done = 0;
    read_cut = 0;
    read_request = 1;
    wait (read_done);
    data = read_data;
    response = read_response;
    cut = read_cut;
    read_locked = 0;
  endtask

  task automatic bus_reset(int cycles);
    reset_length = cycles;
    reset_start = 1;
  endtask

  function automatic bit in_reset();
    return reset_start || reset_cycles_left > 0 || !s_axi_aresetn;
  endfunction

  // Sample at the fabric clock edge, drive one output delay later
  always @(posedge fabric_clk) begin
    fabric_cycle++;
    reset_history = {reset_history[0], s_axi_aresetn};

    // Check slave outputs
    // As for the core reset, a transfer in the first cycle of an AXI reset is cleared with the rest,
    // so the slave must be quiet from the second cycle through the cycle in which the reset rises.
    if (checks_armed) begin
      if (!reset_history[1]) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
          fail("AXI ready or response valid high during the AXI reset");
        end
      end
      if (s_axi_awvalid && s_axi_wvalid && (s_axi_awready != s_axi_wready)) begin
        fail("s_axi_awready and s_axi_wready differ");
      end
      if (reset_history[0] && reset_history[1]) begin
        if (s_axi_bvalid && write_phase != RESPONSE) begin
          fail("write response with no write outstanding");
        end
        if (s_axi_rvalid && read_phase != RESPONSE) begin
          fail("read response with no read outstanding");
        end
        if (held_bvalid && (!s_axi_bvalid || s_axi_bresp != held_bresp)) begin
          fail("write response changed before it was taken");
        end
        if (held_rvalid && (!s_axi_rvalid || s_axi_rresp != held_rresp || s_axi_rdata != held_rdata)) begin
          fail("read response changed before it was taken");
        end
      end
    end
    held_bvalid = s_axi_bvalid && !s_axi_bready;
    held_bresp = s_axi_bresp;
    held_rvalid = s_axi_rvalid && !s_axi_rready;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;

    // Give up on an access that the slave never answers
    if ((write_phase != IDLE && fabric_cycle - write_offer_cycle > response_limit) ||
        (read_phase != IDLE && fabric_cycle - read_offer_cycle > response_limit)) begin
      hang_message = $sformatf("AXI access without a response for %0d cycles", response_limit);
    end

    // Advance the write channel
    case (write_phase)
      ADDRESS: begin
        if (s_axi_awready && s_axi_wready) begin
          write_accept_cycle = fabric_cycle - 1;
          write_phase = RESPONSE;
          write_wait = (response_delay_max > 0) ? random_range(0, response_delay_max) : 0;
        end
      end
      RESPONSE: begin
        if (s_axi_bvalid && s_axi_bready) begin
          write_response = s_axi_bresp;
          write_phase = IDLE;
          write_done = 1;
        end else if (write_wait > 0) begin
          write_wait--;
        end
      end
      default: begin
      end
    endcase

    // Advance the read channel
    case (read_phase)
      ADDRESS: begin
        if (s_axi_arready) begin
          read_accept_cycle = fabric_cycle - 1;
          read_phase = RESPONSE;
          read_wait = (response_delay_max > 0) ? random_range(0, response_delay_max) : 0;
        end
      end
      RESPONSE: begin
        if (s_axi_rvalid && s_axi_rready) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          read_phase = IDLE;
          read_done = 1;
        end else if (read_wait > 0) begin
          read_wait--;
        end
      end
      default: begin
      end
    endcase

    #(output_delay_ns);

    // Apply a requested bus reset
    if (reset_start) begin
      reset_cycles_left = reset_length;
      reset_start = 0;
    end
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      s_axi_aresetn = 1'b0;
      if (write_phase != IDLE) begin
        write_phase = IDLE;
        write_cut = 1;
        write_done = 1;
      end
      if (read_phase != IDLE) begin
        read_phase = IDLE;
        read_cut = 1;
        read_done = 1;
      end
    end else begin
      if (!s_axi_aresetn) begin
        release_cycle = fabric_cycle;
      end
      s_axi_aresetn = 1'b1;
    end

    // Start the waiting requests
    if (s_axi_aresetn && write_phase == IDLE && write_request) begin
      write_request = 0;
      write_phase = ADDRESS;
      write_offer_cycle = fabric_cycle;
    end
    if (s_axi_aresetn && read_phase == IDLE && read_request) begin
      read_request = 0;
      read_phase = ADDRESS;
      read_offer_cycle = fabric_cycle;
    end

    // Drive the channels
    s_axi_awvalid = (write_phase == ADDRESS);
    s_axi_wvalid = (write_phase == ADDRESS);
    s_axi_awaddr = (write_phase == ADDRESS) ? write_address : 16'(next_random());
    s_axi_wdata = (write_phase == ADDRESS) ? write_data : next_random();
    s_axi_wstrb = (write_phase == ADDRESS) ? write_strobe : 4'(next_random());
    s_axi_bready = s_axi_aresetn && !(write_phase == RESPONSE && write_wait > 0);
    s_axi_arvalid = (read_phase == ADDRESS);
    s_axi_araddr = (read_phase == ADDRESS) ? read_address : 16'(next_random());
    s_axi_rready = s_axi_aresetn && !(read_phase == RESPONSE && read_wait > 0);
  end

endmodule
