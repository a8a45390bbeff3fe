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
  localparam int SIDE_LAST   = 24;
  localparam int ROOT_STAGES = 10;  // pipeline stages 9 to 18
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

  // STAGE 2: DIGIT PRODUCTS OF THE SUMS
  // Each sum is multiplied by the five 2-bit digits of the reciprocal as plain two-row adds. Booth recoding put one
  // select on about 40 partial-product bits ahead of the full-width add, which did not fit one stage.
  logic [26:0] mean_digit [5];
  logic [42:0] moment_digit [5];

  for (genvar k = 0; k < 5; k++) begin : recip_digit
    logic        clk_digit;
    logic [26:0] mean_part;
    logic [42:0] moment_part;

    cfar_clock_gate u_gate_digit (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_digit));

    always_ff @(posedge clk_digit) begin
      mean_part   <= {2'b00, sum1 & {25{recip[2*k]}}} + {1'b0, sum1 & {25{recip[2*k+1]}}, 1'b0};
      moment_part <= {2'b00, sum2 & {41{recip[2*k]}}} + {1'b0, sum2 & {41{recip[2*k+1]}}, 1'b0};
    end

    assign mean_digit[k]   = mean_part;
    assign moment_digit[k] = moment_part;
  end

  // STAGE 3: DIGIT GROUPS
  // Digits 0 to 2 and 3 to 4 are summed apart. The low six bits of the first group never reach the bits that
  // the shift by 10 keeps, so they are dropped here.
  logic        clk_mean_groups;
  logic        clk_moment_groups;
  logic [24:0] mean_group_low;
  logic [28:0] mean_group_high;
  logic [40:0] moment_group_low;
  logic [44:0] moment_group_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [30:0] mean_low_sum;
  logic [46:0] moment_low_sum;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_mean_groups (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_mean_groups));
  cfar_clock_gate u_gate_moment_groups (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_moment_groups));

  assign mean_low_sum   = {4'd0, mean_digit[0]} + {2'd0, mean_digit[1], 2'd0} + {mean_digit[2], 4'd0};
  assign moment_low_sum = {4'd0, moment_digit[0]} + {2'd0, moment_digit[1], 2'd0} + {moment_digit[2], 4'd0};

  always_ff @(posedge clk_mean_groups) begin
    mean_group_low  <= mean_low_sum[30:6];
    mean_group_high <= {2'd0, mean_digit[3]} + {mean_digit[4], 2'd0};
  end

  always_ff @(posedge clk_moment_groups) begin
    moment_group_low  <= moment_low_sum[46:6];
    moment_group_high <= {2'd0, moment_digit[3]} + {moment_digit[4], 2'd0};
  end

  // STAGE 4: MEAN AND SECOND MOMENT
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] mean_sum;
  logic [45:0] moment_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign mean_sum   = {5'd0, mean_group_low} + {1'b0, mean_group_high};
  assign moment_sum = {5'd0, moment_group_low} + {1'b0, moment_group_high};

  for (genvar j = 4; j <= 23; j++) begin : mean_stage
    logic [24:0] mean;

    if (j == 4) begin : entry
      always_ff @(posedge side_clk[j]) begin
        mean <= mean_sum[28:4];
      end
    end else begin : carry
      always_ff @(posedge side_clk[j]) begin
        mean <= mean_stage[j-1].mean;
      end
    end
  end

  for (genvar j = 4; j <= 7; j++) begin : moment_stage
    logic        clk_moment;
    logic [40:0] moment;

    cfar_clock_gate u_gate_moment (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_moment));

    if (j == 4) begin : entry
      always_ff @(posedge clk_moment) begin
        moment <= moment_sum[44:4];
      end
    end else begin : carry
      always_ff @(posedge clk_moment) begin
        moment <= moment_stage[j-1].moment;
      end
    end
  end

  // STAGE 5: DIGIT PRODUCTS OF THE MEAN SQUARED AND LOG OF THE MEAN
  logic [24:0] mean;
  logic [26:0] square_digit [12];
  logic [24:0] square_digit_top;

  assign mean = mean_stage[4].mean;

  for (genvar k = 0; k < 12; k++) begin : square_digit_product
    logic        clk_square_digit;
    logic [26:0] square_part;

    cfar_clock_gate u_gate_square_digit (.clk(clk), .enable(gate_enable), .test_enable(scan_en),
                                         .gated_clk(clk_square_digit));

    always_ff @(posedge clk_square_digit) begin
      square_part <= {2'b00, mean & {25{mean[2*k]}}} + {1'b0, mean & {25{mean[2*k+1]}}, 1'b0};
    end

    assign square_digit[k] = square_part;
  end

  logic clk_square_digit_top;

  cfar_clock_gate u_gate_square_digit_top (.clk(clk), .enable(gate_enable), .test_enable(scan_en),
                                           .gated_clk(clk_square_digit_top));

  always_ff @(posedge clk_square_digit_top) begin
    square_digit_top <= mean & {25{mean[24]}};
  end

  for (genvar j = 5; j <= 19; j++) begin : mean_log_stage
    logic [8:0] mean_log;
    logic       mean_zero;

    if (j == 5) begin : entry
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

  // STAGE 6: MEAN SQUARED GROUPS
  // Groups of four digits. Only the bits of the lowest group above bit 7 are kept, because the square is taken
  // with eight fraction bits dropped.
  logic [32:0] square_group [3];
  logic [24:0] square_group_top;
  logic [24:0] square_group_low;

  for (genvar g = 0; g < 3; g++) begin : square_group_sum
    logic        clk_square_group;
    logic [32:0] group_sum;

    cfar_clock_gate u_gate_square_group (.clk(clk), .enable(gate_enable), .test_enable(scan_en),
                                         .gated_clk(clk_square_group));

    always_ff @(posedge clk_square_group) begin
      group_sum <= {6'd0, square_digit[4*g]} + {4'd0, square_digit[4*g+1], 2'd0}
                   + {2'd0, square_digit[4*g+2], 4'd0} + {square_digit[4*g+3], 6'd0};
    end

    assign square_group[g] = group_sum;
  end

  logic clk_square_group_top;

  cfar_clock_gate u_gate_square_group_top (.clk(clk), .enable(gate_enable), .test_enable(scan_en),
                                           .gated_clk(clk_square_group_top));

  always_ff @(posedge clk_square_group_top) begin
    square_group_top <= square_digit_top;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] square_group_dropped;
  // verilator lint_on UNUSEDSIGNAL

  assign square_group_low     = square_group[0][32:8];
  assign square_group_dropped = square_group[0][7:0];

  // STAGE 7: MEAN SQUARED
  logic        clk_square;
  logic [41:0] square;

  cfar_clock_gate u_gate_square (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_square));

  always_ff @(posedge clk_square) begin
    square <= {17'd0, square_group_low} + {9'd0, square_group[1]} + {1'd0, square_group[2], 8'd0}
              + {1'd0, square_group_top, 16'd0};
  end

  // STAGE 8: VARIANCE
  // The clamp at zero is applied where the square root takes its radicand, to keep the mux off this adder.
  logic        clk_variance;
  logic [40:0] variance;
  logic        variance_negative;
  // verilator lint_off UNUSEDSIGNAL
  logic [42:0] variance_difference;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_variance (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_variance));

  assign variance_difference = {2'b00, moment_stage[7].moment} - {1'b0, square};

  always_ff @(posedge clk_variance) begin
    variance          <= variance_difference[40:0];
    variance_negative <= variance_difference[42];
  end

  // STAGES 9 TO 18: SQUARE ROOT
  // Square root on a radicand padded to 42 bits, three result bits in the first stage and two in each later one.
  // A stage keeps only the radicand bits still to come.
  logic [41:0] radicand;

  assign radicand = variance_negative ? 42'd0 : {1'b0, variance};

  for (genvar r = 0; r < ROOT_STAGES; r++) begin : root_stage
    localparam int DONE  = ROOT_FIRST + 2 * r;
    localparam int STEPS = (r == 0) ? ROOT_FIRST : 2;
    localparam int REST  = 42 - 2 * DONE;

    logic            clk_root;
    logic [DONE-1:0] root;
    logic [DONE-1:0] root_next;
    // verilator lint_off UNUSEDSIGNAL
    logic [DONE:0]   remainder_next;
    logic [DONE+1:0] triple_next;
    // verilator lint_on UNUSEDSIGNAL

    cfar_clock_gate u_gate_root (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_root));

    // The next stage subtracts 24q + 9, so each stage also keeps triple = 3q + 1 of its own root q.
    if (r == 0) begin : first
      logic [DONE+2:0] extended;
      logic [DONE+3:0] difference;

      assign triple_next = {2'b00, root_next} + {1'b0, root_next, 1'b0} + (DONE+2)'(1);

      always_comb begin
        root_next      = '0;
        remainder_next = '0;
        extended       = '0;
        difference     = '0;
        for (int s = 0; s < STEPS; s++) begin
          extended   = {remainder_next, radicand[41-2*s -: 2]};
          difference = {1'b0, extended} - {2'b00, root_next, 2'b01};
          root_next  = {root_next[DONE-2:0], ~difference[DONE+3]};
          if (!difference[DONE+3]) begin
            remainder_next = difference[DONE:0];
          end else begin
            remainder_next = extended[DONE:0];
          end
        end
      end
    end else begin : later
      // Two result bits at once: the three trial remainders E - (8q + 1), E - (16q + 4) and E - (24q + 9) are
      // formed side by side, and the largest digit that leaves a remainder of zero or more is taken. This gives
      // the same root and remainder as two restoring steps in series, in about the time of one.
      // The triple of the new root 4q + d is 4 (3q + 1) + 3d - 3, which is one of four values built from the old
      // triple, its increment and its decrement, chosen by the same digit.
      logic [DONE-3:0] root_start;
      logic [DONE-1:0] triple_start;
      logic [DONE-1:0] triple_up;
      logic [DONE-1:0] triple_down;
      logic [DONE+3:0] extended;
      logic [DONE+3:0] trial_one;
      logic [DONE+3:0] trial_two;
      logic [DONE+3:0] trial_three;

      assign root_start   = root_stage[r-1].root;
      assign triple_start = root_stage[r-1].tail.triple;
      assign triple_up    = triple_start + 1'b1;
      assign triple_down  = triple_start - 1'b1;
      assign extended     = {1'b0, root_stage[r-1].tail.remainder, root_stage[r-1].tail.rest[REST+3 -: 4]};
      assign trial_one    = extended - {3'b000, root_start, 3'b001};
      assign trial_two    = extended - {2'b00, root_start, 4'b0100};
      assign trial_three  = extended - {1'b0, triple_start, 3'b001};

      always_comb begin
        if (!trial_three[DONE+3]) begin
          root_next      = {root_start, 2'b11};
          remainder_next = trial_three[DONE:0];
          triple_next    = {triple_up, 2'b10};
        end else if (!trial_two[DONE+3]) begin
          root_next      = {root_start, 2'b10};
          remainder_next = trial_two[DONE:0];
          triple_next    = {triple_start, 2'b11};
        end else if (!trial_one[DONE+3]) begin
          root_next      = {root_start, 2'b01};
          remainder_next = trial_one[DONE:0];
          triple_next    = {triple_start, 2'b00};
        end else begin
          root_next      = {root_start, 2'b00};
          remainder_next = extended[DONE:0];
          triple_next    = {triple_down, 2'b01};
        end
      end
    end

    always_ff @(posedge clk_root) begin
      root <= root_next;
    end

    // Remainder and radicand still to come
    if (REST > 0) begin : tail
      logic [DONE:0]   remainder;
      logic [DONE+1:0] triple;
      logic [REST-1:0] rest;

      always_ff @(posedge clk_root) begin
        remainder <= remainder_next;
        triple    <= triple_next;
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

  // STAGE 19: LOG OF SIGMA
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

  // STAGE 20: TABLE INDEX
  logic        clk_index;
  logic [20:0] sigma_at_index;
  logic [5:0]  index;
  logic [10:0] index_sum;  // -303 to 431

  cfar_clock_gate u_gate_index (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_index));

  assign index_sum = {2'b00, sigma_log} - {2'b00, mean_log_stage[19].mean_log} + 11'd96;

  always_ff @(posedge clk_index) begin
    sigma_at_index <= sigma;
    if (sigma_zero || mean_log_stage[19].mean_zero || index_sum[10]) begin
      index <= 6'd0;
    end else if (index_sum[9:6] != 4'd0) begin
      index <= 6'd63;
    end else begin
      index <= index_sum[5:0];
    end
  end

  // STAGE 21: TABLE READ
  // The shared table loads on the edge that brings the load_config beat into stage 20, so that beat already
  // reads the new table here and the beat ahead of it read the old one a cycle earlier.
  logic        clk_scale;
  logic [20:0] sigma_at_scale;
  logic [15:0] scale;

  cfar_clock_gate u_gate_scale (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_scale));

  assign table_load = advance && side[19].valid && side[19].tag[TAG_LOAD];

  always_ff @(posedge clk_scale) begin
    sigma_at_scale <= sigma_at_index;
    scale          <= active_table[16*index +: 16];
  end

  // STAGE 22: DIGIT PRODUCTS OF SCALE TIMES SIGMA
  logic [22:0] scaled_digit [8];

  for (genvar k = 0; k < 8; k++) begin : scale_digit
    logic        clk_scaled_digit;
    logic [22:0] scaled_part;

    cfar_clock_gate u_gate_scaled_digit (.clk(clk), .enable(gate_enable), .test_enable(scan_en),
                                         .gated_clk(clk_scaled_digit));

    always_ff @(posedge clk_scaled_digit) begin
      scaled_part <= {2'b00, sigma_at_scale & {21{scale[2*k]}}} + {1'b0, sigma_at_scale & {21{scale[2*k+1]}}, 1'b0};
    end

    assign scaled_digit[k] = scaled_part;
  end

  // STAGE 23: SCALE TIMES SIGMA GROUPS
  // The product is taken with eight fraction bits dropped, so only the bits of the low group above bit 7 are kept.
  logic        clk_scaled;
  logic [20:0] scaled_low;
  logic [28:0] scaled_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [28:0] scaled_low_sum;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_scaled (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_scaled));

  assign scaled_low_sum = {6'd0, scaled_digit[0]} + {4'd0, scaled_digit[1], 2'd0} + {2'd0, scaled_digit[2], 4'd0}
                          + {scaled_digit[3], 6'd0};

  always_ff @(posedge clk_scaled) begin
    scaled_low  <= scaled_low_sum[28:8];
    scaled_high <= {6'd0, scaled_digit[4]} + {4'd0, scaled_digit[5], 2'd0} + {2'd0, scaled_digit[6], 4'd0}
                   + {scaled_digit[7], 6'd0};
  end

  // STAGE 24: THRESHOLD
  logic        clk_threshold;
  logic [23:0] threshold;
  logic [15:0] floor_level;
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] threshold_sum;
  // verilator lint_on UNUSEDSIGNAL

  cfar_clock_gate u_gate_threshold (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(clk_threshold));

  assign threshold_sum = {5'd0, mean_stage[23].mean} + {1'b0, scaled_high} + {9'd0, scaled_low};

  // Floor copy
  // It switches on the edge that brings the load_config beat into this stage, because the compare in the next
  // stage reads it.
  always_ff @(posedge clk_threshold) begin
    if (core_rst) begin
      floor_level <= 16'hFFFF;
    end else if (side[23].valid && side[23].tag[TAG_LOAD]) begin
      floor_level <= staged_floor;
    end
  end

  // Saturation
  always_ff @(posedge clk_threshold) begin
    if (threshold_sum[29:24] != 6'd0) begin
      threshold <= 24'hFFFFFF;
    end else begin
      threshold <= threshold_sum[23:0];
    end
  end

  // STAGE 25: DECISION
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
