// Fork path
module rdo_fork_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  output logic         read_valid,
  output logic [6:0]   read_addr,
  input  logic [127:0] read_data,

  output logic         fork_valid,
  output logic [6:0]   fork_addr,
  output logic [127:0] fork_data,
  output logic         done
);

  logic       data_valid;
  logic [6:0] data_addr;
  logic       written_valid;
  logic [6:0] written_addr;

  // Read master words 0 to 127
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (start) begin
      read_valid <= 1'b1;
    end else if (read_addr == 7'd127) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_addr <= '0;
    end else if (read_valid) begin
      read_addr <= read_addr + 7'd1;
    end
  end

  // Wait for the SRAM read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_addr <= read_addr;
  end

  // Launch the word to all four lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fork_valid <= 1'b0;
    end else begin
      fork_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    fork_addr <= data_addr;
    fork_data <= read_data;
  end

  // Mark the cycle in which the lanes write the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= fork_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_addr <= fork_addr;
  end

  assign done = written_valid & (written_addr == 7'd127);

endmodule
