// Binarizer
module rdo_binarizer (
  input  logic [3:0]  kind,
  input  logic        last,
  input  logic        ts,
  input  logic        chroma,
  input  logic        pass,
  input  logic        first,
  input  logic        bin_flag,
  input  logic        sign,
  input  logic        sig_coded,
  input  logic        greater0,
  input  logic        greater1,
  input  logic        greater3,
  input  logic        parity,
  input  logic [1:0]  sig_offset,
  input  logic [2:0]  gtx_offset,
  input  logic [5:0]  diagonal,
  input  logic [1:0]  nonzero_count,
  input  logic [1:0]  sign_offset,
  input  logic [8:0]  sum,
  input  logic [23:0] rice_lengths,
  input  logic        flag_first,
  input  logic        flag_second,
  input  logic [3:0]  run_a_length,
  input  logic [3:0]  run_b_length,
  input  logic [15:0] bypass_count,

  output logic [4:0]  slot_on,
  output logic [44:0] slot_ctx,
  output logic [4:0]  slot_value,
  output logic [15:0] group_count,
  output logic [4:0]  items,
  output logic        element_last
);

  localparam logic [8:0] CSBF = 9'd302;
  localparam logic [8:0] CSBF_TS = 9'd306;
  localparam logic [8:0] CBF = 9'd309;
  localparam logic [8:0] SIG = 9'd311;
  localparam logic [8:0] SIG_C = 9'd323;
  localparam logic [8:0] GT1 = 9'd331;
  localparam logic [8:0] GT1_C = 9'd352;
  localparam logic [8:0] PAR = 9'd363;
  localparam logic [8:0] PAR_C = 9'd384;
  localparam logic [8:0] GT3 = 9'd395;
  localparam logic [8:0] GT3_C = 9'd416;
  localparam logic [8:0] SIG_TS = 9'd427;
  localparam logic [8:0] GT1_TS = 9'd430;
  localparam logic [8:0] PAR_TS = 9'd433;
  localparam logic [8:0] GT3_TS = 9'd434;
  localparam logic [8:0] SIGN_TS = 9'd435;
  localparam logic [8:0] TSF = 9'd438;

  logic [8:0]  ctx [5];
  logic [8:0]  sig_ctx;
  logic [4:0]  region;
  logic [4:0]  gtx;
  logic [1:0]  rice_pass;
  logic [1:0]  rice_bypass;
  logic [1:0]  parameter_k;
  logic [5:0]  rice_length;
  logic [15:0] count;
  logic        group_on;

  // Pick the Rice parameter, taking 20 off the sum in pass-one mode
  always_comb begin
    if (sum <= 9'd26) begin
      rice_pass = 2'd0;
    end else if (sum <= 9'd33) begin
      rice_pass = 2'd1;
    end else if (sum <= 9'd47) begin
      rice_pass = 2'd2;
    end else begin
      rice_pass = 2'd3;
    end

    if (sum <= 9'd6) begin
      rice_bypass = 2'd0;
    end else if (sum <= 9'd13) begin
      rice_bypass = 2'd1;
    end else if (sum <= 9'd27) begin
      rice_bypass = 2'd2;
    end else begin
      rice_bypass = 2'd3;
    end
  end

  assign parameter_k = ts ? 2'd1 : (pass ? rice_pass : rice_bypass);
  assign rice_length = rice_lengths[parameter_k * 6 +: 6];

  // Form the regular sig context and greater-than offset
  always_comb begin
    if (chroma) begin
      sig_ctx = SIG_C + {7'd0, sig_offset} + ((diagonal < 6'd2) ? 9'd4 : 9'd0);
      region = (diagonal == 6'd0) ? 5'd5 : 5'd0;
    end else begin
      sig_ctx = SIG + {7'd0, sig_offset} + ((diagonal < 6'd2) ? 9'd8 : (diagonal < 6'd5) ? 9'd4 : 9'd0);
      region = (diagonal == 6'd0) ? 5'd15 : (diagonal < 6'd3) ? 5'd10 : (diagonal < 6'd10) ? 5'd5 : 5'd0;
    end
    gtx = first ? 5'd0 : {2'd0, gtx_offset} + region;
  end

  // List the context-coded bins of each kind. The group flag follows from the
  // element alone, because a Rice code is never empty, and an element without
  // bins keeps it set for one empty costing cycle.
  always_comb begin
    slot_on = 5'd0;
    slot_value = 5'd0;
    count = 16'd0;
    group_on = 1'b1;
    for (int i = 0; i < 5; i++) begin
      ctx[i] = 9'd0;
    end

    case (kind)
      4'd1: begin
        count = bypass_count;
        group_on = (bypass_count != 16'd0) || (run_a_length == 4'd0);
      end
      4'd2: begin
        count = bypass_count;
      end
      4'd3: begin
        slot_on = {3'd0, bin_flag, 1'b1};
        slot_value = {3'd0, ts, bin_flag};
        ctx[0] = CBF + {8'd0, chroma};
        ctx[1] = TSF + {8'd0, chroma};
        count = bypass_count;
        group_on = (bypass_count != 16'd0);
      end
      4'd4: begin
        slot_on = 5'd1;
        slot_value = {4'd0, bin_flag};
        group_on = 1'b0;
        if (ts) begin
          ctx[0] = CSBF_TS + {8'd0, flag_first} + {8'd0, flag_second};
        end else begin
          ctx[0] = CSBF + {8'd0, flag_first || flag_second} + {7'd0, chroma, 1'b0};
        end
      end
      4'd5: begin
        if (!pass) begin
          count = {10'd0, rice_length} + {15'd0, greater0};
        end else if (ts) begin
          slot_on = {greater1, greater1, greater0, greater0, sig_coded};
          slot_value = {greater3, parity, greater1, sign, greater0};
          ctx[0] = SIG_TS + {7'd0, nonzero_count};
          ctx[1] = SIGN_TS + {7'd0, sign_offset};
          ctx[2] = GT1_TS + {7'd0, nonzero_count};
          ctx[3] = PAR_TS;
          ctx[4] = GT3_TS;
          count = greater3 ? {10'd0, rice_length} : 16'd0;
          group_on = greater3 || (!sig_coded && !greater0);
        end else begin
          slot_on = {greater1, greater1, greater0, 1'b0, sig_coded};
          slot_value = {greater3, parity, greater1, 1'b0, greater0};
          ctx[0] = sig_ctx;
          ctx[2] = (chroma ? GT1_C : GT1) + {4'd0, gtx};
          ctx[3] = (chroma ? PAR_C : PAR) + {4'd0, gtx};
          ctx[4] = (chroma ? GT3_C : GT3) + {4'd0, gtx};
          count = (greater3 ? {10'd0, rice_length} : 16'd0) + {15'd0, greater0};
          group_on = greater0 || !sig_coded;
        end
      end
      default: begin
        count = 16'd0;
      end
    endcase
  end

  assign slot_ctx = {ctx[4], ctx[3], ctx[2], ctx[1], ctx[0]};

  assign group_count = count;

  assign items = {4'd0, slot_on[0]} + {4'd0, slot_on[1]} + {4'd0, slot_on[2]} + {4'd0, slot_on[3]} + {4'd0, slot_on[4]}
               + {1'b0, run_a_length} + {1'b0, run_b_length} + {4'd0, group_on};
  assign element_last = last;

endmodule
