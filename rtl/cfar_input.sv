// Input register, line and frame counts, pad and flush beats and the decision tag.
module cfar_input #(
  parameter int LANES = 2,
  parameter int TAG_W = LANES + 4
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             advance,
  input  logic             scan_en,

  // INPUT STREAM
  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tuser,

  // CONTROL
  input  logic             core_enable,
  input  logic             flush_go,
  output logic             flush_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]       staged_guard,   // odd, so bit 0 carries nothing
  // verilator lint_on UNUSEDSIGNAL
  input  logic             commit_ready,
  output logic             commit_taken,

  // EVENTS
  output logic             line_error_event,
  output logic             frame_error_event,
  output logic             pixels_counted,

  // BEAT TO THE LINE BUFFER
  output logic             beat_valid,
  output logic [31:0]      beat_pixels,
  output logic [7:0]       beat_index,     // beat within the line
  output logic [4:0]       beat_slot,      // free-running line count mod 24
  output logic [4:0]       beat_row,       // row in the frame, saturating
  output logic [2:0]       beat_guard_half,
  output logic [TAG_W-1:0] beat_tag
);

  localparam logic [7:0] LAST_BEAT = 8'd255;
  localparam logic [7:0] FIRST_DECISION_BEAT = 8'd5;
  localparam logic [4:0] LAST_SLOT = 5'd23;
  localparam logic [4:0] LAST_ROW = 5'd31;
  localparam logic [4:0] FIRST_INTERIOR_ROW = 5'd20;
  localparam logic [3:0] FLUSH_LINES = 4'd10;
  localparam int HISTORY = 10;

  // CLOCK GATES
  logic clk_state;
  logic clk_held;
  logic clk_beat;

  cfar_clock_gate u_gate_state (.clk(clk), .enable(advance | core_rst), .test_enable(scan_en), .gated_clk(clk_state));
  cfar_clock_gate u_gate_held (.clk(clk), .enable(advance | core_rst), .test_enable(scan_en), .gated_clk(clk_held));
  cfar_clock_gate u_gate_beat (.clk(clk), .enable(advance | core_rst), .test_enable(scan_en), .gated_clk(clk_beat));

  // STATE
  logic [7:0]         column_q;         // beat index of the next beat to enter
  logic [4:0]         slot_q;           // slot of the line last entered
  logic [4:0]         row_q;
  logic               line_frame_q;     // line last entered belongs to a frame
  logic               line_start_q;     // line last entered is row 0 of a frame
  logic [HISTORY-1:0] history_frame_q;  // bit i: line i+1 before the last one
  logic [HISTORY-1:0] history_start_q;
  logic               in_frame_q;
  logic               pad_q;
  logic [3:0]         flush_left_q;
  logic               held_q;           // a frame-start beat waits for the pad
  logic [31:0]        held_pixels_q;
  logic [2:0]         guard_half_q;
  logic               ready_q;
  logic               flush_pending_q;

  // BEAT SOURCES
  logic move;
  logic take;
  logic line_open;
  logic filling;
  logic frame_start_taken;
  logic midline_start;
  logic stream_beat;
  logic zero_beat;
  logic held_beat;
  logic frame_start;
  logic enter;
  logic flush_start;
  logic flush_begin;
  logic line_done;

  assign s_axis_tready = ready_q & advance & core_enable & ~core_rst;

  assign move = advance & core_enable;
  assign take = s_axis_tvalid & s_axis_tready;
  assign line_open = column_q != '0;
  assign filling = pad_q | (flush_left_q != '0);
  assign frame_start_taken = take & s_axis_tuser & ~line_open;
  assign midline_start = take & s_axis_tuser & line_open;
  assign stream_beat = take & ~s_axis_tuser & in_frame_q;
  assign zero_beat = move & filling;
  assign held_beat = move & held_q & ~filling & ~flush_pending_q;
  assign frame_start = frame_start_taken | held_beat;
  assign enter = stream_beat | frame_start | zero_beat;
  assign flush_start = move & flush_pending_q;
  assign flush_begin = flush_start & (flush_left_q == '0);
  assign line_done = enter & (column_q == LAST_BEAT);

  // POSITION OF THE ENTERING BEAT
  logic [7:0] column_d;
  logic [4:0] slot_next;
  logic [4:0] row_next;
  logic [4:0] entry_slot;
  logic [4:0] entry_row;
  logic       entry_frame;
  logic [2:0] entry_guard;
  logic       load_config;

  assign column_d = enter ? column_q + 8'd1 : column_q;
  assign slot_next = (slot_q == LAST_SLOT) ? '0 : slot_q + 5'd1;
  assign row_next = (row_q == LAST_ROW) ? LAST_ROW : row_q + 5'd1;
  assign entry_slot = line_open ? slot_q : slot_next;
  assign entry_row = frame_start ? '0 : (line_open ? row_q : row_next);

  // A line opened by a generated beat is a flush line, because a pad beat
  // never opens a line.
  assign entry_frame = line_open ? line_frame_q : ~zero_beat;

  assign load_config = frame_start & commit_ready;
  assign entry_guard = load_config ? staged_guard[3:1] : guard_half_q;

  // DECISION TAG
  logic             cut_frame;
  logic             cut_start;
  logic             decide;
  logic             first;
  logic             line_end;
  logic [LANES-1:0] edge_lane;

  assign cut_frame = line_open ? history_frame_q[HISTORY-1] : history_frame_q[HISTORY-2];
  assign cut_start = line_open ? history_start_q[HISTORY-1] : history_start_q[HISTORY-2];
  assign decide = cut_frame & (column_q >= FIRST_DECISION_BEAT);
  assign first = decide & cut_start & (column_q == FIRST_DECISION_BEAT);
  assign line_end = decide & (column_q == LAST_BEAT);

  // Interior columns start at beat 10, so a beat that opens a line is always
  // an edge and the open line's own flags are enough here.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign edge_lane[l] = ~(line_frame_q & (row_q >= FIRST_INTERIOR_ROW) & (LANES * column_q + l >= 20));
  end

  // NEXT CONTROL STATE
  logic       pad_d;
  logic [3:0] flush_left_d;
  logic       held_d;
  logic       flush_pending_d;

  always_comb begin
    pad_d = pad_q;
    if (zero_beat && pad_q && line_done) begin
      pad_d = 1'b0;
    end
    if (midline_start) begin
      pad_d = 1'b1;
    end
    if (flush_begin && column_d != '0) begin
      pad_d = 1'b1;
    end
  end

  always_comb begin
    flush_left_d = flush_left_q;
    if (zero_beat && !pad_q && line_done) begin
      flush_left_d = flush_left_q - 4'd1;
    end
    if (flush_begin) begin
      flush_left_d = FLUSH_LINES;
    end
  end

  assign held_d = midline_start | (held_q & ~held_beat);
  assign flush_pending_d = flush_go | (flush_pending_q & ~flush_start);

  // FRAMING STATE
  always_ff @(posedge clk_state) begin
    if (core_rst) begin
      column_q <= '0;
      slot_q <= LAST_SLOT;
      row_q <= '0;
      line_frame_q <= 1'b0;
      line_start_q <= 1'b0;
      history_frame_q <= '0;
      history_start_q <= '0;
      in_frame_q <= 1'b0;
      pad_q <= 1'b0;
      flush_left_q <= '0;
      held_q <= 1'b0;
      guard_half_q <= 3'd1;
    end else begin
      column_q <= column_d;
      pad_q <= pad_d;
      flush_left_q <= flush_left_d;
      held_q <= held_d;
      if (enter && !line_open) begin
        slot_q <= slot_next;
        row_q <= entry_row;
        line_frame_q <= entry_frame;
        line_start_q <= frame_start;
        history_frame_q <= {history_frame_q[HISTORY-2:0], line_frame_q};
        history_start_q <= {history_start_q[HISTORY-2:0], line_start_q};
      end
      if (frame_start) begin
        in_frame_q <= 1'b1;
      end
      if (flush_start) begin
        in_frame_q <= 1'b0;
      end
      if (load_config) begin
        guard_half_q <= staged_guard[3:1];
      end
    end
  end

  // HELD FRAME START
  always_ff @(posedge clk_held) begin
    if (midline_start) begin
      held_pixels_q <= s_axis_tdata;
    end
  end

  // READY AND REQUESTS
  // These move on the free-running clock, because a flush request or a stall
  // may arrive in any cycle and the ready flag must follow at once.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      flush_pending_q <= 1'b0;
    end else begin
      ready_q <= ~(pad_d | (flush_left_d != '0) | held_d | flush_pending_d);
      flush_pending_q <= flush_pending_d;
    end
  end

  // EVENT PULSES
  logic expect_last;

  assign expect_last = (column_q == LAST_BEAT) & ~s_axis_tuser;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_error_event <= 1'b0;
      frame_error_event <= 1'b0;
      pixels_counted <= 1'b0;
      commit_taken <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      line_error_event <= take & (in_frame_q | s_axis_tuser) & (s_axis_tlast != expect_last);
      frame_error_event <= midline_start;
      pixels_counted <= stream_beat | frame_start;
      commit_taken <= load_config;
      flush_done <= zero_beat & ~pad_q & line_done & (flush_left_q == 4'd1);
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk_beat) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= enter;
    end
  end

  always_ff @(posedge clk_beat) begin
    if (held_q && !filling) begin
      beat_pixels <= held_pixels_q;
    end else if (filling) begin
      beat_pixels <= '0;
    end else begin
      beat_pixels <= s_axis_tdata;
    end
    beat_index <= column_q;
    beat_slot <= entry_slot;
    beat_row <= entry_row;
    beat_guard_half <= entry_guard;
    beat_tag <= {edge_lane, line_end, first, load_config, decide};
  end

endmodule
