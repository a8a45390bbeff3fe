// Input register, line and frame counts, pad and flush beats and the decision tag.
module cfar_input #(
  parameter int LANES = 2,
  parameter int TAG_W = LANES + 4
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             stream_rst,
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
  logic               busy_q;           // inverse of the ready flag
  logic               flush_pending_q;

  // BEAT SOURCES
  logic move;
  logic line_open;
  logic filling;
  logic zero_beat;
  logic held_beat;
  logic flush_start;
  logic flush_begin;

  // The ready flag and the stream reset copy are held inverted, so that with the stall copy every term but
  // core_enable is an inverting flop output and the port sees one gate after the clock edge.
  assign s_axis_tready = ~busy_q & advance & core_enable & ~stream_rst;

  assign move = advance & core_enable;
  assign line_open = column_q != '0;
  assign filling = pad_q | (flush_left_q != '0);
  assign zero_beat = move & filling;
  assign held_beat = move & held_q & ~filling & ~flush_pending_q;
  assign flush_start = move & flush_pending_q;
  assign flush_begin = flush_start & (flush_left_q == '0);

  // POSITION AND DECISION TAG
  logic [4:0]       slot_next;
  logic [4:0]       row_next;
  logic             cut_frame;
  logic             cut_start;
  logic             decide;
  logic             first;
  logic             line_end;
  logic [LANES-1:0] edge_lane;
  logic             flush_pending_d;

  assign slot_next = (slot_q == LAST_SLOT) ? '0 : slot_q + 5'd1;
  assign row_next = (row_q == LAST_ROW) ? LAST_ROW : row_q + 5'd1;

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

  assign flush_pending_d = flush_go | (flush_pending_q & ~flush_start);

  // NEXT STATE
  typedef struct packed {
    logic [7:0]         column;
    logic [4:0]         slot;
    logic [4:0]         row;
    logic               line_frame;
    logic               line_start;
    logic [HISTORY-1:0] history_frame;
    logic [HISTORY-1:0] history_start;
    logic               in_frame;
    logic               pad;
    logic [3:0]         flush_left;
    logic               held;
    logic [2:0]         guard_half;
    logic               hold_beat;       // keep the frame-start beat of a mid-line start
    logic               ready;
    logic               line_error;
    logic               frame_error;
    logic               counted;
    logic               load_config;
    logic               flush_finished;
    logic               enter;
    logic [4:0]         entry_row;
    logic [2:0]         entry_guard;
  } step_t;

  step_t step_case [2];
  step_t step;

  // s_axis_tvalid arrives late in the cycle, so the next state is formed for
  // both of its values and the port only selects between the two at the flops.
  for (genvar v = 0; v < 2; v++) begin : g_case
    logic       take;
    logic       frame_start_taken;
    logic       midline_start;
    logic       stream_beat;
    logic       frame_start;
    logic       enter;
    logic       line_done;
    logic       load_config;
    logic       new_line;
    logic [7:0] column_d;
    logic [4:0] entry_row;
    logic       entry_frame;
    logic       pad_d;
    logic [3:0] flush_left_d;
    logic       held_d;
    logic       expect_last;

    assign take = (v == 1) & s_axis_tready;
    assign frame_start_taken = take & s_axis_tuser & ~line_open;
    assign midline_start = take & s_axis_tuser & line_open;
    assign stream_beat = take & ~s_axis_tuser & in_frame_q;
    assign frame_start = frame_start_taken | held_beat;
    assign enter = stream_beat | frame_start | zero_beat;
    assign line_done = enter & (column_q == LAST_BEAT);
    assign load_config = frame_start & commit_ready;
    assign new_line = enter & ~line_open;

    assign column_d = enter ? column_q + 8'd1 : column_q;
    assign entry_row = frame_start ? '0 : (line_open ? row_q : row_next);

    // A line opened by a generated beat is a flush line, because a pad beat
    // never opens a line.
    assign entry_frame = line_open ? line_frame_q : ~zero_beat;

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
    assign expect_last = (column_q == LAST_BEAT) & ~s_axis_tuser;

    assign step_case[v] = '{
      column:         column_d,
      slot:           new_line ? slot_next : slot_q,
      row:            new_line ? entry_row : row_q,
      line_frame:     new_line ? entry_frame : line_frame_q,
      line_start:     new_line ? frame_start : line_start_q,
      history_frame:  new_line ? {history_frame_q[HISTORY-2:0], line_frame_q} : history_frame_q,
      history_start:  new_line ? {history_start_q[HISTORY-2:0], line_start_q} : history_start_q,
      in_frame:       ~flush_start & (frame_start | in_frame_q),
      pad:            pad_d,
      flush_left:     flush_left_d,
      held:           held_d,
      guard_half:     load_config ? staged_guard[3:1] : guard_half_q,
      hold_beat:      midline_start,
      ready:          ~(pad_d | (flush_left_d != '0) | held_d | flush_pending_d),
      line_error:     take & (in_frame_q | s_axis_tuser) & (s_axis_tlast != expect_last),
      frame_error:    midline_start,
      counted:        stream_beat | frame_start,
      load_config:    load_config,
      flush_finished: zero_beat & ~pad_q & line_done & (flush_left_q == 4'd1),
      enter:          enter,
      entry_row:      entry_row,
      entry_guard:    load_config ? staged_guard[3:1] : guard_half_q
    };
  end

  assign step = s_axis_tvalid ? step_case[1] : step_case[0];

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
      column_q <= step.column;
      slot_q <= step.slot;
      row_q <= step.row;
      line_frame_q <= step.line_frame;
      line_start_q <= step.line_start;
      history_frame_q <= step.history_frame;
      history_start_q <= step.history_start;
      in_frame_q <= step.in_frame;
      pad_q <= step.pad;
      flush_left_q <= step.flush_left;
      held_q <= step.held;
      guard_half_q <= step.guard_half;
    end
  end

  // HELD FRAME START
  always_ff @(posedge clk_held) begin
    if (step.hold_beat) begin
      held_pixels_q <= s_axis_tdata;
    end
  end

  // READY AND REQUESTS
  // These move on the free-running clock, because a flush request or a stall
  // may arrive in any cycle and the ready flag must follow at once.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q <= 1'b1;
      flush_pending_q <= 1'b0;
    end else begin
      busy_q <= !step.ready;
      flush_pending_q <= flush_pending_d;
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_error_event <= 1'b0;
      frame_error_event <= 1'b0;
      pixels_counted <= 1'b0;
      commit_taken <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      line_error_event <= step.line_error;
      frame_error_event <= step.frame_error;
      pixels_counted <= step.counted;
      commit_taken <= step.load_config;
      flush_done <= step.flush_finished;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk_beat) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= step.enter;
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
    beat_slot <= line_open ? slot_q : slot_next;
    beat_row <= step.entry_row;
    beat_guard_half <= step.entry_guard;
    beat_tag <= {edge_lane, line_end, first, step.load_config, decide};
  end

endmodule
