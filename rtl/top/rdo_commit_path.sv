// Commit path
module rdo_commit_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       winner,

  output logic [3:0]       commit_valid,
  output logic [6:0]       commit_addr,
  input  logic [3:0][127:0] commit_data,

  output logic             write_valid,
  output logic [6:0]       write_addr,
  output logic [127:0]     write_data,
  output logic             done
);

  logic [2:0]       return_valid;
  logic [2:0][6:0]  return_addr;

  // Request words 0 to 127 from the winner only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= '0;
    end else if (start) begin
      commit_valid <= 4'b0001 << winner;
    end else if (commit_addr == 7'd127) begin
      commit_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      commit_addr <= '0;
    end else if (|commit_valid) begin
      commit_addr <= commit_addr + 7'd1;
    end
  end

  // Track each request until its word is at the lane ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], |commit_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_addr <= {return_addr[1:0], commit_addr};
  end

  // Register the winner's word for the master table write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= return_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= return_addr[2];
    write_data <= commit_data[winner];
  end

  assign done = write_valid & (write_addr == 7'd127);

endmodule
