// Core-domain registers
module rdo_regs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            axi_request,
  input  logic            axi_write,
  input  logic [15:0]     axi_addr,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_ack,
  output logic            axi_busy,
  output logic [31:0]     axi_rdata,
  output logic            axi_error,

  output logic            master_request,
  input  logic            master_active,
  input  logic            master_done,
  input  logic [31:0]     master_rdata,

  input  logic [3:0]      lane_idle,
  input  logic            cmd_busy,
  input  logic            finish,
  input  logic            finish_commit,
  input  logic            finish_fork,
  input  logic [3:0][31:0] lane_perf,
  output logic            counter_clear
);

  localparam logic [31:0] ID_VALUE = 32'hDA150001;

  typedef enum logic [1:0] {
    IDLE,
    MASTER,
    ACK
  } access_state_t;

  access_state_t state;
  logic [31:0]   cmd_count;
  logic [31:0]   commit_count;
  logic [31:0]   fork_count;
  logic [31:0]   status;
  logic [31:0]   read_value;
  logic [13:0]   word;
  logic          is_master;
  logic          mapped;
  logic          register_access;

  // Decode the word address
  assign word      = axi_addr[15:2];
  assign is_master = (word[13:9] == 5'b00010);

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (word)
      14'h0000: read_value = ID_VALUE;
      14'h0001: read_value = status;
      14'h0002: read_value = '0;
      14'h0004: read_value = cmd_count;
      14'h0005: read_value = commit_count;
      14'h0006: read_value = fork_count;
      14'h0008: read_value = lane_perf[0];
      14'h0009: read_value = lane_perf[1];
      14'h000A: read_value = lane_perf[2];
      14'h000B: read_value = lane_perf[3];
      default:  mapped     = 1'b0;
    endcase
  end

  assign status = {26'd0, master_request | master_active, cmd_busy, lane_idle};

  // Serve one access at a time and hold the acknowledge until the request falls
  assign register_access = (state == IDLE) & axi_request & ~is_master;
  assign master_request  = (state != ACK) & axi_request & is_master;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (axi_request && is_master) begin
            state <= MASTER;
          end else if (axi_request) begin
            state <= ACK;
          end
        end
        MASTER: begin
          if (master_done) begin
            state <= ACK;
          end else if (!axi_request && !master_active) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!axi_request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      axi_rdata <= axi_write ? 32'd0 : read_value;
      axi_error <= ~mapped;
    end else if (state == MASTER && master_done) begin
      axi_rdata <= axi_write ? 32'd0 : master_rdata;
      axi_error <= 1'b0;
    end
  end

  assign axi_ack  = (state == ACK);
  assign axi_busy = (state != IDLE);

  // Clear the counters on a CONTROL write
  assign counter_clear = register_access & axi_write & (word == 14'h0002) & axi_wstrb[0] & axi_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      cmd_count    <= '0;
      commit_count <= '0;
      fork_count   <= '0;
    end else begin
      if (finish) begin
        cmd_count <= cmd_count + 32'd1;
      end
      if (finish_commit) begin
        commit_count <= commit_count + 32'd1;
      end
      if (finish_fork) begin
        fork_count <= fork_count + 32'd1;
      end
    end
  end

endmodule
