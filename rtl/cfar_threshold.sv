// One lane of the threshold chain, from hollow-window sums to the pixel decision.
module cfar_threshold #(
  parameter int LANES = 2,
  parameter int LANE  = 0,
  parameter int TAG_W = LANES + 4
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             advance,
  input  logic             scan_en,

  // WINDOW BEAT
  input  logic             win_valid,
  input  logic [24:0]      win_sum1,
  input  logic [40:0]      win_sum2,
  input  logic [15:0]      win_pixel,
  input  logic [TAG_W-1:0] win_tag,

  // CONFIGURATION
  input  logic [9:0]       staged_recip,
  input  logic [15:0]      staged_floor,
  input  logic [64*16-1:0] active_table,
  output logic             table_load,
  output logic             config_applied,

  // DECISION
  output logic             dec_valid,
  output logic [TAG_W-1:0] dec_tag,
  output logic [23:0]      dec_threshold,
  output logic             dec_flag
);

  localparam int TAG_DECIDE  = 0;
  localparam int TAG_LOAD    = 1;
  localparam int TAG_EDGE    = 4 + LANE;
  localparam int SIDE_LAST   = 21;
  localparam int ROOT_STAGES = 10;  // pipeline stages 7 to 16
  localparam int ROOT_FIRST  = 3;   // the first root steps are narrow, so three share a stage

  logic gate_enable;

  assign gate_enable = advance | core_rst;

  // SIDE PIPE
  logic side_clk [1:SIDE_LAST];

  for (genvar j = 1; j <= SIDE_LAST; j++) begin : side
    logic             valid;
    logic [TAG_W-1:0] tag;
    logic [15:0]      pixel;

    cfar_clock_gate u_gate_side (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(side_clk[j]));

    if (j == 1) begin : entry
      always_ff @(posedge side_clk[j]) begin
        if (core_rst) begin
          valid <= 1'b0;
        end else begin
          valid <= win_valid;
        end
      end

      always_ff @(posedge side_clk[j]) begin
        tag   <= win_tag;
        pixel <= win_pixel;
      end
    end else begin : carry
      always_ff @(posedge side_clk[j]) begin
        if (core_rst) begin
          valid <= 1'b0;
        end else begin
          valid <= side[j-1].valid;
        end
      end

      always_ff @(posedge side_clk[j]) begin
        tag   <= side[j-1].tag;
        pixel <= side[j-1].pixel;
      end
    end
  end

  // LOG CODE
  // Leading-one position and the four bits below it, missing bits read as zero.
  function automatic logic [8:0] log_code(input logic [24:0] value);
    logic [28:0] padded;

    padded   = {value, 4'b0000};
    log_code = 9'd0;
    for (int b = 1; b < 25; b++) begin
      if (value[b]) begin
        log_code = {5'(b), padded[b +: 4]};
      end
    end
  endfunction

  // STAGE 1: OPERANDS
  // The reciprocal copy switches on the edge that takes the load_config beat, so that beat multiplies with the
  // new value and every beat ahead of it has already left this stage.
  logic        clk_sum1;
  logic        clk_sum2;
  logic [24:0] sum1;
  logic [40:0] sum2;
  logic [9:0]  recip;

  cfar_clock_gate u_gate_sum1 (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_sum1));
  cfar_clock_gate u_gate_sum2 (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_sum2));

  always_ff @(posedge clk_sum1) begin
    if (core_rst) begin
      recip <= 10'd0;
    end else if (win_valid && win_tag[TAG_LOAD]) begin
      recip <= staged_recip;
    end
  end

  always_ff @(posedge clk_sum1) begin
    sum1 <= win_sum1;
  end

  always_ff @(posedge clk_sum2) begin
    sum2 <= win_sum2;
  end

  // STAGE 2: SUMS TIMES RECIPROCAL
  // S1 is split in two halves. S2 is multiplied by the two 5-bit halves of the reciprocal instead, which keeps
  // each product to three Booth rows. Low bits that the shift by 10 drops alone are not kept.
  logic        clk_mean_parts;
  logic        clk_moment_parts;
  logic [12:0] mean_low;
  logic [21:0] mean_high;
  logic [40:0] moment_low;
  logic [45:0] moment_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [22:0] mean_low_product;
  logic [45:0] moment_low_product;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_mean_parts (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_mean_parts));
  cfar_clock_gate u_gate_moment_parts (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_moment_parts));

  assign mean_low_product   = sum1[12:0] * recip;
  assign moment_low_product = sum2 * recip[4:0];

  always_ff @(posedge clk_mean_parts) begin
    mean_low  <= mean_low_product[22:10];
    mean_high <= sum1[24:13] * recip;
  end

  always_ff @(posedge clk_moment_parts) begin
    moment_low  <= moment_low_product[45:5];
    moment_high <= sum2 * recip[9:5];
  end

  // STAGE 3: MEAN AND SECOND MOMENT
  for (genvar j = 3; j <= 20; j++) begin : mean_stage
    logic [24:0] mean;

    if (j == 3) begin : entry
      always_ff @(posedge side_clk[j]) begin
        mean <= {12'd0, mean_low} + {mean_high, 3'b000};
      end
    end else begin : carry
      always_ff @(posedge side_clk[j]) begin
        mean <= mean_stage[j-1].mean;
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] moment_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign moment_sum = {5'd0, moment_low} + moment_high;

  for (genvar j = 3; j <= 5; j++) begin : moment_stage
    logic        clk_moment;
    logic [40:0] moment;

    cfar_clock_gate u_gate_moment (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_moment));

    if (j == 3) begin : entry
      always_ff @(posedge clk_moment) begin
        moment <= moment_sum[45:5];
      end
    end else begin : carry
      always_ff @(posedge clk_moment) begin
        moment <= moment_stage[j-1].moment;
      end
    end
  end

  // STAGE 4: MEAN SQUARED PARTS AND LOG OF THE MEAN
  // mean^2 >> 8 = (high^2 << 18) + (high * low << 6) + (low^2 >> 8), with the mean split at bit 13.
  logic        clk_square_parts;
  logic [24:0] mean;
  logic [17:0] square_low;
  logic [24:0] square_cross;
  logic [23:0] square_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] square_low_product;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_square_parts (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_square_parts));

  assign mean               = mean_stage[3].mean;
  assign square_low_product = mean[12:0] * mean[12:0];

  always_ff @(posedge clk_square_parts) begin
    square_low   <= square_low_product[25:8];
    square_cross <= mean[24:13] * mean[12:0];
    square_high  <= mean[24:13] * mean[24:13];
  end

  for (genvar j = 4; j <= 17; j++) begin : mean_log_stage
    logic [8:0] mean_log;
    logic       mean_zero;

    if (j == 4) begin : entry
      always_ff @(posedge side_clk[j]) begin
        mean_log  <= log_code(mean);
        mean_zero <= mean == 25'd0;
      end
    end else begin : carry
      always_ff @(posedge side_clk[j]) begin
        mean_log  <= mean_log_stage[j-1].mean_log;
        mean_zero <= mean_log_stage[j-1].mean_zero;
      end
    end
  end

  // STAGE 5: MEAN SQUARED
  logic        clk_square;
  logic [41:0] square;

  cfar_clock_gate u_gate_square (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_square));

  always_ff @(posedge clk_square) begin
    square <= {square_high, 18'd0} + {11'd0, square_cross, 6'd0} + {24'd0, square_low};
  end

  // STAGE 6: VARIANCE
  // The clamp at zero is applied where the square root takes its radicand, to keep the mux off this adder.
  logic        clk_variance;
  logic [40:0] variance;
  logic        variance_negative;
  // verilator lint_off UNUSEDSIGNAL
  logic [42:0] variance_difference;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_variance (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_variance));

  assign variance_difference = {2'b00, moment_stage[5].moment} - {1'b0, square};

  always_ff @(posedge clk_variance) begin
    variance          <= variance_difference[40:0];
    variance_negative <= variance_difference[42];
  end

  // STAGES 7 TO 16: SQUARE ROOT
  // Restoring square root on a radicand padded to 42 bits, three result bits in the first stage and two in
  // each later one. A stage keeps only the radicand bits still to come, so each holds 43 bits of root state.
  logic [41:0] radicand;

  assign radicand = variance_negative ? 42'd0 : {1'b0, variance};

  for (genvar r = 0; r < ROOT_STAGES; r++) begin : root_stage
    localparam int DONE  = ROOT_FIRST + 2 * r;
    localparam int STEPS = (r == 0) ? ROOT_FIRST : 2;
    localparam int REST  = 42 - 2 * DONE;

    logic               clk_root;
    logic [DONE-1:0]    root;
    logic [DONE-1:0]    root_start;
    logic [DONE:0]      remainder_start;
    logic [2*STEPS-1:0] pairs;
    logic [DONE-1:0]    root_next;
    logic [DONE:0]      remainder_next;
    logic [DONE+2:0]    extended;
    logic [DONE+3:0]    difference;

    cfar_clock_gate u_gate_root (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_root));

    // Stage inputs
    if (r == 0) begin : first
      assign root_start      = '0;
      assign remainder_start = '0;
      assign pairs           = radicand[41 -: 2*STEPS];
    end else begin : later
      assign root_start      = {2'b00, root_stage[r-1].root};
      assign remainder_start = {2'b00, root_stage[r-1].tail.remainder};
      assign pairs           = root_stage[r-1].tail.rest[REST+3 -: 4];
    end

    // Root steps
    always_comb begin
      root_next      = root_start;
      remainder_next = remainder_start;
      extended       = '0;
      difference     = '0;
      for (int s = 0; s < STEPS; s++) begin
        extended   = {remainder_next, pairs[2*(STEPS-1-s) +: 2]};
        difference = {1'b0, extended} - {2'b00, root_next, 2'b01};
        root_next  = {root_next[DONE-2:0], ~difference[DONE+3]};
        if (!difference[DONE+3]) begin
          remainder_next = difference[DONE:0];
        end else begin
          remainder_next = extended[DONE:0];
        end
      end
    end

    always_ff @(posedge clk_root) begin
      root <= root_next;
    end

    // Remainder and radicand still to come
    if (REST > 0) begin : tail
      logic [DONE:0]   remainder;
      logic [REST-1:0] rest;

      always_ff @(posedge clk_root) begin
        remainder <= remainder_next;
      end

      if (r == 0) begin : first_rest
        always_ff @(posedge clk_root) begin
          rest <= radicand[REST-1:0];
        end
      end else begin : later_rest
        always_ff @(posedge clk_root) begin
          rest <= root_stage[r-1].tail.rest[REST-1:0];
        end
      end
    end
  end

  // STAGE 17: LOG OF SIGMA
  logic        clk_sigma_log;
  logic [20:0] sigma;
  logic [8:0]  sigma_log;
  logic        sigma_zero;

  cfar_clock_gate u_gate_sigma_log (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_sigma_log));

  always_ff @(posedge clk_sigma_log) begin
    sigma      <= root_stage[ROOT_STAGES-1].root;
    sigma_log  <= log_code({4'd0, root_stage[ROOT_STAGES-1].root});
    sigma_zero <= root_stage[ROOT_STAGES-1].root == 21'd0;
  end

  // STAGE 18: TABLE INDEX
  logic        clk_index;
  logic [20:0] sigma_at_index;
  logic [5:0]  index;
  logic [10:0] index_sum;  // -303 to 431

  cfar_clock_gate u_gate_index (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_index));

  assign index_sum = {2'b00, sigma_log} - {2'b00, mean_log_stage[17].mean_log} + 11'd96;

  always_ff @(posedge clk_index) begin
    sigma_at_index <= sigma;
    if (sigma_zero || mean_log_stage[17].mean_zero || index_sum[10]) begin
      index <= 6'd0;
    end else if (index_sum[9:6] != 4'd0) begin
      index <= 6'd63;
    end else begin
      index <= index_sum[5:0];
    end
  end

  // STAGE 19: TABLE READ
  // The shared table loads on the edge that brings the load_config beat into stage 18, so that beat already
  // reads the new table here and the beat ahead of it read the old one a cycle earlier.
  logic        clk_scale;
  logic [20:0] sigma_at_scale;
  logic [15:0] scale;

  cfar_clock_gate u_gate_scale (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_scale));

  assign table_load = advance && side[17].valid && side[17].tag[TAG_LOAD];

  always_ff @(posedge clk_scale) begin
    sigma_at_scale <= sigma_at_index;
    scale          <= active_table[16*index +: 16];
  end

  // STAGE 20: SCALE TIMES SIGMA PARTS
  // Sigma is split in three 7-bit pieces to keep each product to four Booth rows. The pieces are added to the
  // mean in the next stage.
  logic        clk_scaled;
  logic [15:0] scaled_low;
  logic [22:0] scaled_middle;
  logic [22:0] scaled_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [22:0] scaled_low_product;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_scaled (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_scaled));

  assign scaled_low_product = scale * sigma_at_scale[6:0];

  always_ff @(posedge clk_scaled) begin
    scaled_low    <= scaled_low_product[22:7];
    scaled_middle <= scale * sigma_at_scale[13:7];
    scaled_high   <= scale * sigma_at_scale[20:14];
  end

  // STAGE 21: THRESHOLD
  // T = (2 mean + (low >> 7) + middle + (high << 7)) >> 1, which is exact because 2 mean has no low bit.
  logic        clk_threshold;
  logic [23:0] threshold;
  logic [15:0] floor_level;
  // verilator lint_off UNUSEDSIGNAL
  logic [30:0] threshold_sum;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_threshold (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_threshold));

  assign threshold_sum = {5'd0, mean_stage[20].mean, 1'b0} + {15'd0, scaled_low} + {8'd0, scaled_middle}
                         + {1'b0, scaled_high, 7'd0};

  // Floor copy
  // It switches on the edge that brings the load_config beat into this stage, because the compare in the next
  // stage reads it.
  always_ff @(posedge clk_threshold) begin
    if (core_rst) begin
      floor_level <= 16'hFFFF;
    end else if (side[20].valid && side[20].tag[TAG_LOAD]) begin
      floor_level <= staged_floor;
    end
  end

  // Saturation
  always_ff @(posedge clk_threshold) begin
    if (threshold_sum[30:25] != 6'd0) begin
      threshold <= 24'hFFFFFF;
    end else begin
      threshold <= threshold_sum[24:1];
    end
  end

  // STAGE 22: DECISION
  // pixel * 256 > T reduces to pixel > T[23:8], because the pixel side has no fraction bits.
  logic        clk_decision;
  logic [15:0] pixel;
  logic        edge_pixel;

  cfar_clock_gate u_gate_decision (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_decision));

  assign pixel      = side[SIDE_LAST].pixel;
  assign edge_pixel = side[SIDE_LAST].tag[TAG_EDGE];

  always_ff @(posedge clk_decision) begin
    if (core_rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= side[SIDE_LAST].valid;
    end
  end

  // Compare and edge mask
  always_ff @(posedge clk_decision) begin
    dec_tag  <= side[SIDE_LAST].tag;
    dec_flag <= side[SIDE_LAST].tag[TAG_DECIDE] && !edge_pixel && pixel > threshold[23:8] && pixel > floor_level;
    if (edge_pixel) begin
      dec_threshold <= 24'hFFFFFF;
    end else begin
      dec_threshold <= threshold;
    end
  end

  assign config_applied = advance && dec_valid && dec_tag[TAG_LOAD];

endmodule
