// Lane front end
module rdo_lane_front #(
  parameter int SE_QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // Element stream from the lane port registers
  input  logic         se_valid,
  input  logic [63:0]  se_data,
  output logic         se_ready,

  // Decisions and neighbor lookup
  input  logic         cmd_done,
  output logic         lane_idle,
  output logic         nbr_req_valid,
  input  logic         nbr_req_ready,
  output logic [16:0]  nbr_req_data,
  input  logic         nbr_rsp_valid,
  input  logic [77:0]  nbr_rsp_data,
  output logic [63:0]  cu_record,

  // Bin stream to the core
  output logic         cand_start,
  output logic         bin_valid,
  output logic         bin_bypass,
  output logic [8:0]   bin_ctx,
  output logic         bin_value,
  output logic [15:0]  bin_count,
  output logic         bin_last,
  input  logic         forked,
  input  logic         rate_done
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        pop;
  logic        element_load;
  logic [38:0] above_entry;
  logic [38:0] left_entry;
  logic        neighbors_valid;

  // Stage valids and advances
  logic        decode_valid;
  logic        derive_valid;
  logic        build_valid;
  logic        decode_advance;
  logic        derive_advance;
  logic        build_advance;
  logic        decode_free;
  logic        derive_free;
  logic        build_free;
  logic        take;

  // Decode stage
  logic [63:0] decode_element;
  logic        decode_level_nonzero;
  logic        decode_level_above1;
  logic [5:0]  decode_level_saturated;
  logic        decode_coef_at_origin;
  logic        decode_coef_at_corner;
  logic [7:0]  decode_row_select;
  logic [7:0]  decode_column_select;
  logic [7:0]  decode_corner_select;

  // Derive stage
  logic [63:0] derive_element;
  logic        derive_ts;
  logic        derive_chroma;
  logic [29:0] derive_levels;
  logic        derive_left_nonzero;
  logic        derive_left_negative;
  logic        derive_above_nonzero;
  logic        derive_above_negative;
  logic        derive_pass;
  logic        derive_first;
  logic [15:0] derive_rice_value;
  logic        derive_flag_first;
  logic        derive_flag_second;
  logic [5:0]  derive_diagonal;

  // Build stage
  logic [3:0]  build_kind;
  logic        build_last;
  logic        build_ts;
  logic        build_chroma;
  logic        build_pass;
  logic        build_first;
  logic        build_bin_flag;
  logic        build_sign;
  logic        build_sig_coded;
  logic        build_greater0;
  logic        build_greater1;
  logic        build_greater3;
  logic        build_parity;
  logic [1:0]  build_sig_offset;
  logic [2:0]  build_gtx_offset;
  logic [5:0]  build_diagonal;
  logic [1:0]  build_nonzero_count;
  logic [1:0]  build_sign_offset;
  logic [8:0]  build_sum;
  logic [23:0] build_rice_lengths;
  logic        build_flag_first;
  logic        build_flag_second;
  logic [8:0]  build_run_a_ctx;
  logic [3:0]  build_run_a_length;
  logic [14:0] build_run_a_values;
  logic [14:0] build_run_a_steps;
  logic [8:0]  build_run_b_ctx;
  logic [3:0]  build_run_b_length;
  logic [14:0] build_run_b_values;
  logic [14:0] build_run_b_steps;
  logic [15:0] build_bypass_count;

  logic [4:0]  slot_on;
  logic [44:0] slot_ctx;
  logic [4:0]  slot_value;
  logic [15:0] group_count;
  logic [4:0]  items;
  logic        element_last;

  rdo_se_queue #(
    .DEPTH (SE_QUEUE_DEPTH)
  ) u_se_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (se_valid),
    .in_data    (se_data),
    .in_ready   (se_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  rdo_decision_fsm u_decision_fsm (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_done        (cmd_done),
    .forked          (forked),
    .rate_done       (rate_done),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .pipe_free       (decode_free),
    .element_load    (element_load),
    .nbr_req_valid   (nbr_req_valid),
    .nbr_req_ready   (nbr_req_ready),
    .nbr_req_data    (nbr_req_data),
    .nbr_rsp_valid   (nbr_rsp_valid),
    .nbr_rsp_data    (nbr_rsp_data),
    .above_entry     (above_entry),
    .left_entry      (left_entry),
    .neighbors_valid (neighbors_valid),
    .cu_record       (cu_record),
    .cand_start      (cand_start),
    .lane_idle       (lane_idle)
  );

  // Stall the stages behind a busy emitter
  assign build_advance = build_valid && take;
  assign build_free = !build_valid || build_advance;
  assign derive_advance = derive_valid && build_free;
  assign derive_free = !derive_valid || derive_advance;

  // Hold decode until the lookup answers
  assign decode_advance = decode_valid && neighbors_valid && derive_free;
  assign decode_free = !decode_valid || decode_advance;

  // Move the stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      derive_valid <= 1'b0;
      build_valid <= 1'b0;
    end else begin
      if (element_load) begin
        decode_valid <= 1'b1;
      end else if (decode_advance) begin
        decode_valid <= 1'b0;
      end
      if (decode_advance) begin
        derive_valid <= 1'b1;
      end else if (derive_advance) begin
        derive_valid <= 1'b0;
      end
      if (derive_advance) begin
        build_valid <= 1'b1;
      end else if (build_advance) begin
        build_valid <= 1'b0;
      end
    end
  end

  // Classify the level and position on the way in
  always_ff @(posedge clk) begin
    if (element_load) begin
      decode_element <= head_data;
      decode_level_nonzero <= (head_data[15:0] != 16'd0);
      decode_level_above1 <= (head_data[15:1] != 15'd0);
      decode_level_saturated <= (head_data[15:6] != 10'd0) ? 6'd63 : head_data[5:0];
      decode_coef_at_origin <= (head_data[63:60] == 4'd5) && (head_data[49:48] == 2'd0) && (head_data[41:40] == 2'd0);
      decode_coef_at_corner <= (head_data[63:60] == 4'd5) && (head_data[49:48] == 2'd3) && (head_data[41:40] == 2'd3);
      decode_row_select <= 8'd1 << head_data[44:42];
      decode_column_select <= 8'd1 << head_data[52:50];
      decode_corner_select <= 8'd2 << head_data[44:42];
    end
  end

  rdo_residual_template u_residual_template (
    .clk                (clk),
    .rst_n              (rst_n),
    .load               (decode_advance),
    .element            (decode_element),
    .level_nonzero      (decode_level_nonzero),
    .level_above1       (decode_level_above1),
    .level_saturated    (decode_level_saturated),
    .coef_at_origin     (decode_coef_at_origin),
    .coef_at_corner     (decode_coef_at_corner),
    .row_select         (decode_row_select),
    .column_select      (decode_column_select),
    .corner_select      (decode_corner_select),
    .out_element        (derive_element),
    .out_ts             (derive_ts),
    .out_chroma         (derive_chroma),
    .out_levels         (derive_levels),
    .out_left_nonzero   (derive_left_nonzero),
    .out_left_negative  (derive_left_negative),
    .out_above_nonzero  (derive_above_nonzero),
    .out_above_negative (derive_above_negative),
    .out_pass           (derive_pass),
    .out_first          (derive_first),
    .out_rice_value     (derive_rice_value),
    .out_flag_first     (derive_flag_first),
    .out_flag_second    (derive_flag_second),
    .out_diagonal       (derive_diagonal)
  );

  rdo_ctx_derive u_ctx_derive (
    .clk                 (clk),
    .load                (derive_advance),
    .element             (derive_element),
    .ts                  (derive_ts),
    .chroma              (derive_chroma),
    .levels              (derive_levels),
    .left_nonzero        (derive_left_nonzero),
    .left_negative       (derive_left_negative),
    .above_nonzero       (derive_above_nonzero),
    .above_negative      (derive_above_negative),
    .pass                (derive_pass),
    .first               (derive_first),
    .rice_value          (derive_rice_value),
    .flag_first          (derive_flag_first),
    .flag_second         (derive_flag_second),
    .diagonal            (derive_diagonal),
    .avail_left          (cu_record[57]),
    .avail_above         (cu_record[56]),
    .cu_log2_width       (cu_record[2:0]),
    .cu_log2_height      (cu_record[5:3]),
    .above_entry         (above_entry),
    .left_entry          (left_entry),
    .out_kind            (build_kind),
    .out_last            (build_last),
    .out_ts              (build_ts),
    .out_chroma          (build_chroma),
    .out_pass            (build_pass),
    .out_first           (build_first),
    .out_bin_flag        (build_bin_flag),
    .out_sign            (build_sign),
    .out_sig_coded       (build_sig_coded),
    .out_greater0        (build_greater0),
    .out_greater1        (build_greater1),
    .out_greater3        (build_greater3),
    .out_parity          (build_parity),
    .out_sig_offset      (build_sig_offset),
    .out_gtx_offset      (build_gtx_offset),
    .out_diagonal        (build_diagonal),
    .out_nonzero_count   (build_nonzero_count),
    .out_sign_offset     (build_sign_offset),
    .out_sum             (build_sum),
    .out_rice_lengths    (build_rice_lengths),
    .out_flag_first      (build_flag_first),
    .out_flag_second     (build_flag_second),
    .out_run_a_ctx       (build_run_a_ctx),
    .out_run_a_length    (build_run_a_length),
    .out_run_a_values    (build_run_a_values),
    .out_run_a_steps     (build_run_a_steps),
    .out_run_b_ctx       (build_run_b_ctx),
    .out_run_b_length    (build_run_b_length),
    .out_run_b_values    (build_run_b_values),
    .out_run_b_steps     (build_run_b_steps),
    .out_bypass_count    (build_bypass_count)
  );

  rdo_binarizer u_binarizer (
    .kind          (build_kind),
    .last          (build_last),
    .ts            (build_ts),
    .chroma        (build_chroma),
    .pass          (build_pass),
    .first         (build_first),
    .bin_flag      (build_bin_flag),
    .sign          (build_sign),
    .sig_coded     (build_sig_coded),
    .greater0      (build_greater0),
    .greater1      (build_greater1),
    .greater3      (build_greater3),
    .parity        (build_parity),
    .sig_offset    (build_sig_offset),
    .gtx_offset    (build_gtx_offset),
    .diagonal      (build_diagonal),
    .nonzero_count (build_nonzero_count),
    .sign_offset   (build_sign_offset),
    .sum           (build_sum),
    .rice_lengths  (build_rice_lengths),
    .flag_first    (build_flag_first),
    .flag_second   (build_flag_second),
    .run_a_length  (build_run_a_length),
    .run_b_length  (build_run_b_length),
    .bypass_count  (build_bypass_count),
    .slot_on       (slot_on),
    .slot_ctx      (slot_ctx),
    .slot_value    (slot_value),
    .group_count   (group_count),
    .items         (items),
    .element_last  (element_last)
  );

  rdo_bin_emitter u_bin_emitter (
    .clk           (clk),
    .rst_n         (rst_n),
    .element_valid (build_valid),
    .take          (take),
    .slot_on       (slot_on),
    .slot_ctx      (slot_ctx),
    .slot_value    (slot_value),
    .run_a_ctx     (build_run_a_ctx),
    .run_a_length  (build_run_a_length),
    .run_a_values  (build_run_a_values),
    .run_a_steps   (build_run_a_steps),
    .run_b_ctx     (build_run_b_ctx),
    .run_b_length  (build_run_b_length),
    .run_b_values  (build_run_b_values),
    .run_b_steps   (build_run_b_steps),
    .group_count   (group_count),
    .items         (items),
    .element_last  (element_last),
    .bin_valid     (bin_valid),
    .bin_bypass    (bin_bypass),
    .bin_ctx       (bin_ctx),
    .bin_value     (bin_value),
    .bin_count     (bin_count),
    .bin_last      (bin_last)
  );

endmodule
