// Hollow-window sums from sliding sums of the column sums along the line.
module cfar_range_sums #(
  parameter int LANES = 2,
  parameter int TAG_W = LANES + 4
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                advance,
  input  logic                scan_en,

  // UPDATED COLUMN SUMS
  input  logic                col_valid,
  input  logic [7:0]          col_beat,
  input  logic [2:0]          col_guard_half,
  input  logic [LANES*21-1:0] col_bg_sum1,
  input  logic [LANES*37-1:0] col_bg_sum2,
  input  logic [LANES*20-1:0] col_gd_sum1,
  input  logic [LANES*36-1:0] col_gd_sum2,
  input  logic [LANES*16-1:0] col_cut,
  input  logic [TAG_W-1:0]    col_tag,

  // WINDOW SUMS
  output logic                win_valid,
  output logic [LANES*25-1:0] win_sum1,
  output logic [LANES*41-1:0] win_sum2,
  output logic [LANES*16-1:0] win_pixel,
  output logic [TAG_W-1:0]    win_tag
);

  localparam int BG_DEPTH = 22;
  localparam int GD_DEPTH = 17;

  // Pair entries are {S2, S1} of two neighbouring columns.
  function automatic logic [59:0] bg_pair(input logic [57:0] left, input logic [57:0] right);
    logic [37:0] sum2;
    logic [21:0] sum1;
    sum2 = {1'b0, left[57:21]} + {1'b0, right[57:21]};
    sum1 = {1'b0, left[20:0]} + {1'b0, right[20:0]};
    return {sum2, sum1};
  endfunction

  function automatic logic [57:0] gd_pair(input logic [55:0] left, input logic [55:0] right);
    logic [36:0] sum2;
    logic [20:0] sum1;
    sum2 = {1'b0, left[55:20]} + {1'b0, right[55:20]};
    sum1 = {1'b0, left[19:0]} + {1'b0, right[19:0]};
    return {sum2, sum1};
  endfunction

  // Background in minus out, guard out minus in, mod 2^41. Two 3:2 levels
  // leave free carry LSBs for the +1 of both negations.
  function automatic logic [40:0] window_delta(
    input logic [40:0] bg_enter,
    input logic [40:0] bg_leave,
    input logic [40:0] gd_enter,
    input logic [40:0] gd_leave
  );
    logic [40:0] bg_leave_inverse;
    logic [40:0] gd_enter_inverse;
    logic [40:0] sum_first;
    logic [40:0] carry_first;
    logic [40:0] sum_second;
    logic [40:0] carry_second;
    bg_leave_inverse = ~bg_leave;
    gd_enter_inverse = ~gd_enter;
    sum_first = bg_enter ^ bg_leave_inverse ^ gd_enter_inverse;
    carry_first = {(bg_enter[39:0] & bg_leave_inverse[39:0]) | (bg_enter[39:0] & gd_enter_inverse[39:0]) | (bg_leave_inverse[39:0] & gd_enter_inverse[39:0]), 1'b1};
    sum_second = sum_first ^ carry_first ^ gd_leave;
    carry_second = {(sum_first[39:0] & carry_first[39:0]) | (sum_first[39:0] & gd_leave[39:0]) | (carry_first[39:0] & gd_leave[39:0]), 1'b1};
    return sum_second + carry_second;
  endfunction

  // PAIR HISTORY
  // Entry d holds the sum of columns 2b-d and 2b-d+1, so entries 2 and 3 are
  // the previous beat's. Entries that reach before column -1 belong to the
  // previous line and are masked where they are picked, which restarts every
  // sliding sum at each line.
  logic        history_enable;
  logic        clk_previous_bg;
  logic        clk_previous_gd;
  logic [57:0] previous_bg;  // column 2b-1
  logic [55:0] previous_gd;
  logic [57:0] previous_bg_in_line;
  logic [55:0] previous_gd_in_line;
  logic [8:0]  reach;
  logic [59:0] bg_history_in [2:BG_DEPTH];
  logic [59:0] bg_history [2:BG_DEPTH];
  logic [57:0] gd_history_in [2:GD_DEPTH];
  logic [57:0] gd_history [2:GD_DEPTH];

  assign history_enable = (advance & col_valid) | core_rst;
  assign reach = {col_beat, 1'b1};
  assign previous_bg_in_line = (col_beat == 8'd0) ? 58'd0 : previous_bg;
  assign previous_gd_in_line = (col_beat == 8'd0) ? 56'd0 : previous_gd;

  cfar_clock_gate u_gate_previous_bg (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_previous_bg)
  );

  cfar_clock_gate u_gate_previous_gd (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_previous_gd)
  );

  always_ff @(posedge clk_previous_bg) begin
    previous_bg <= {col_bg_sum2[(LANES-1)*37 +: 37], col_bg_sum1[(LANES-1)*21 +: 21]};
  end

  always_ff @(posedge clk_previous_gd) begin
    previous_gd <= {col_gd_sum2[(LANES-1)*36 +: 36], col_gd_sum1[(LANES-1)*20 +: 20]};
  end

  assign bg_history_in[2] = bg_pair({col_bg_sum2[0 +: 37], col_bg_sum1[0 +: 21]}, {col_bg_sum2[37 +: 37], col_bg_sum1[21 +: 21]});
  assign bg_history_in[3] = bg_pair(previous_bg_in_line, {col_bg_sum2[0 +: 37], col_bg_sum1[0 +: 21]});
  assign gd_history_in[2] = gd_pair({col_gd_sum2[0 +: 36], col_gd_sum1[0 +: 20]}, {col_gd_sum2[36 +: 36], col_gd_sum1[20 +: 20]});
  assign gd_history_in[3] = gd_pair(previous_gd_in_line, {col_gd_sum2[0 +: 36], col_gd_sum1[0 +: 20]});

  for (genvar d = 2; d <= BG_DEPTH; d++) begin : g_bg_history
    logic        clk_entry;
    logic [59:0] entry;

    if (d > 3) begin : g_shift
      assign bg_history_in[d] = bg_history[d - 2];
    end

    cfar_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (history_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= bg_history_in[d];
    end

    assign bg_history[d] = entry;
  end

  for (genvar d = 2; d <= GD_DEPTH; d++) begin : g_gd_history
    logic        clk_entry;
    logic [57:0] entry;

    if (d > 3) begin : g_shift
      assign gd_history_in[d] = gd_history[d - 2];
    end

    cfar_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (history_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= gd_history_in[d];
    end

    assign gd_history[d] = entry;
  end

  // PICK STAGE CONTROL
  logic                clk_pick_control;
  logic                pick_valid;
  logic                pick_first;
  logic [LANES*16-1:0] pick_cut;
  logic [TAG_W-1:0]    pick_tag;

  cfar_clock_gate u_gate_pick_control (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_pick_control)
  );

  always_ff @(posedge clk_pick_control) begin
    if (core_rst) begin
      pick_valid <= 1'b0;
      pick_tag <= '0;
    end else begin
      pick_valid <= col_valid;
      pick_tag <= col_tag;
    end
    pick_first <= col_beat == 8'd0;
    pick_cut <= col_cut;
  end

  // DELTA STAGE CONTROL
  logic                clk_delta_control;
  logic                delta_valid;
  logic                delta_first;
  logic [LANES*16-1:0] delta_cut;
  logic [TAG_W-1:0]    delta_tag;

  cfar_clock_gate u_gate_delta_control (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_delta_control)
  );

  always_ff @(posedge clk_delta_control) begin
    if (core_rst) begin
      delta_valid <= 1'b0;
      delta_tag <= '0;
    end else begin
      delta_valid <= pick_valid;
      delta_tag <= pick_tag;
    end
    delta_first <= pick_first;
    delta_cut <= pick_cut;
  end

  // CUT DELAY
  // The line buffer gives the CUT row at the entering columns 2b and 2b+1,
  // while this beat decides columns 2b-10 and 2b-9, so the CUT pair waits
  // five beats. It shifts by beat, not by cycle, so gaps do not move it.
  localparam int CUT_DELAY = 5;

  logic cut_shift;

  assign cut_shift = advance & delta_valid;

  for (genvar step = 0; step < CUT_DELAY; step++) begin : g_cut_delay
    logic                clk_cut;
    logic [LANES*16-1:0] cut_word;

    cfar_clock_gate u_gate_cut (
      .clk         (clk),
      .enable      (cut_shift),
      .test_enable (scan_en),
      .gated_clk   (clk_cut)
    );

    if (step == 0) begin : g_first
      always_ff @(posedge clk_cut) begin
        cut_word <= delta_cut;
      end
    end else begin : g_next
      always_ff @(posedge clk_cut) begin
        cut_word <= g_cut_delay[step-1].cut_word;
      end
    end
  end

  // WINDOW STAGE CONTROL
  logic clk_window_control;
  logic window_enable;

  assign window_enable = (advance & delta_valid) | core_rst;

  cfar_clock_gate u_gate_window_control (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_window_control)
  );

  always_ff @(posedge clk_window_control) begin
    if (core_rst) begin
      win_valid <= 1'b0;
      win_tag <= '0;
    end else begin
      win_valid <= delta_valid;
      win_tag <= delta_tag;
    end
    win_pixel <= g_cut_delay[CUT_DELAY-1].cut_word;
  end

  // LANES
  // Lane l decides column 2b-10+l. Its background window gains pair 2b-1+l
  // and loses pair 2b-22+l; its guard window gains pair 2b-11+l+g and loses
  // pair 2b-12+l-g.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BG_LEAVE = BG_DEPTH - lane;

    logic [4:0]  gd_enter_distance;
    logic [4:0]  gd_leave_distance;
    logic [57:0] gd_enter_entry;
    logic [57:0] gd_leave_entry;

    always_comb begin
      case (col_guard_half)
        3'd2: begin
          gd_enter_distance = 5'(9 - lane);
          gd_leave_distance = 5'(14 - lane);
          gd_enter_entry = gd_history[9 - lane];
          gd_leave_entry = gd_history[14 - lane];
        end
        3'd3: begin
          gd_enter_distance = 5'(8 - lane);
          gd_leave_distance = 5'(15 - lane);
          gd_enter_entry = gd_history[8 - lane];
          gd_leave_entry = gd_history[15 - lane];
        end
        3'd4: begin
          gd_enter_distance = 5'(7 - lane);
          gd_leave_distance = 5'(16 - lane);
          gd_enter_entry = gd_history[7 - lane];
          gd_leave_entry = gd_history[16 - lane];
        end
        3'd5: begin
          gd_enter_distance = 5'(6 - lane);
          gd_leave_distance = 5'(17 - lane);
          gd_enter_entry = gd_history[6 - lane];
          gd_leave_entry = gd_history[17 - lane];
        end
        default: begin  // guard half 1
          gd_enter_distance = 5'(10 - lane);
          gd_leave_distance = 5'(13 - lane);
          gd_enter_entry = gd_history[10 - lane];
          gd_leave_entry = gd_history[13 - lane];
        end
      endcase
    end

    // PICK
    logic        clk_bg_pick;
    logic        clk_gd_enter_pick;
    logic        clk_gd_leave_pick;
    logic [59:0] bg_leave;
    logic [57:0] gd_enter;
    logic [57:0] gd_leave;

    cfar_clock_gate u_gate_bg_pick (
      .clk         (clk),
      .enable      (advance | core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_bg_pick)
    );

    cfar_clock_gate u_gate_gd_enter_pick (
      .clk         (clk),
      .enable      (advance | core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_gd_enter_pick)
    );

    cfar_clock_gate u_gate_gd_leave_pick (
      .clk         (clk),
      .enable      (advance | core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_gd_leave_pick)
    );

    always_ff @(posedge clk_bg_pick) begin
      bg_leave <= (reach >= 9'(BG_LEAVE)) ? bg_history[BG_LEAVE] : 60'd0;
    end

    always_ff @(posedge clk_gd_enter_pick) begin
      gd_enter <= (reach >= {4'd0, gd_enter_distance}) ? gd_enter_entry : 58'd0;
    end

    always_ff @(posedge clk_gd_leave_pick) begin
      gd_leave <= (reach >= {4'd0, gd_leave_distance}) ? gd_leave_entry : 58'd0;
    end

    // DELTA
    // The entering background pair is still in history entry 3 - lane.
    logic        clk_delta;
    logic [59:0] bg_enter;
    logic [24:0] delta_sum1;
    logic [40:0] delta_sum2;

    assign bg_enter = bg_history[3 - lane];

    cfar_clock_gate u_gate_delta (
      .clk         (clk),
      .enable      (advance | core_rst),
      .test_enable (scan_en),
      .gated_clk   (clk_delta)
    );

    always_ff @(posedge clk_delta) begin
      delta_sum1 <= 25'(window_delta({19'd0, bg_enter[21:0]}, {19'd0, bg_leave[21:0]}, {20'd0, gd_enter[20:0]}, {20'd0, gd_leave[20:0]}));
      delta_sum2 <= window_delta({3'd0, bg_enter[59:22]}, {3'd0, bg_leave[59:22]}, {4'd0, gd_enter[57:21]}, {4'd0, gd_leave[57:21]});
    end

    // WINDOW
    // The sums wrap mod 2^25 and 2^41. That is exact, because every true
    // window sum of a decided pixel fits those widths.
    logic        clk_window;
    logic [24:0] window_sum1;
    logic [40:0] window_sum2;

    cfar_clock_gate u_gate_window (
      .clk         (clk),
      .enable      (window_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_window)
    );

    always_ff @(posedge clk_window) begin
      window_sum1 <= (delta_first ? 25'd0 : window_sum1) + delta_sum1;
      window_sum2 <= (delta_first ? 41'd0 : window_sum2) + delta_sum2;
    end

    assign win_sum1[lane*25 +: 25] = window_sum1;
    assign win_sum2[lane*41 +: 41] = window_sum2;
  end

endmodule
