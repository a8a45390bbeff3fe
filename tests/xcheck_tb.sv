`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.7092;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real RESET_NS = 16.0;
  localparam int IDLE_HCLK_CYCLES = 50;
  localparam int RANDOM_HCLK_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b1;
  logic        ahb_hresetn = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  cfar dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // hclk starts high so that its eighth rising edge falls at 16 ns, the end of the shortest reset.
  always #(CLK_PERIOD_NS / 2) clk = !clk;
  always #(HCLK_PERIOD_NS / 2) hclk = !hclk;

  // UNKNOWN CONTROL OUTPUTS
  logic [5:0] control_outputs;
  bit         checking = 1'b0;
  int         unknown_samples = 0;
  int         checked_edges = 0;

  assign control_outputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, ahb_hreadyout, ahb_hresp};

  function automatic void report_unknown(string clock_name, logic [5:0] sampled);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT) begin
      $display("XCHECK: unknown control output at %s edge, %0.3f ns: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tuser=%b ahb_hreadyout=%b ahb_hresp=%b",
               clock_name, $realtime, sampled[5], sampled[4], sampled[3], sampled[2], sampled[1], sampled[0]);
    end
  endfunction

  known_at_clk: assert property (@(posedge clk) disable iff (!checking) !$isunknown(control_outputs))
    else report_unknown("clk", $sampled(control_outputs));

  known_at_hclk: assert property (@(posedge hclk) disable iff (!checking) !$isunknown(control_outputs))
    else report_unknown("hclk", $sampled(control_outputs));

  always @(posedge clk) begin
    if (checking) begin
      checked_edges++;
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      checked_edges++;
    end
  end

  // TRAFFIC SEEN
  int beats_taken = 0;
  int error_responses = 0;

  beat_taken: cover property (@(posedge clk) checking && s_axis_tvalid && s_axis_tready) beats_taken++;
  error_response: cover property (@(posedge hclk) checking && ahb_hresp && ahb_hreadyout) error_responses++;

  // RANDOM SOURCE
  // Both drivers draw from one seed variable, so the seed plusarg changes every draw.
  int seed = 1;

  function automatic int unsigned draw(int unsigned range);
    return $unsigned($random(seed)) % (range + 1);
  endfunction

  // STREAM INPUTS
  // Stream inputs change at the falling clk edge and ignore the handshake, so the block sees every combination.
  bit traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      s_axis_tvalid <= draw(1);
      s_axis_tdata  <= $random(seed);
      s_axis_tlast  <= draw(15) == 0;
      s_axis_tuser  <= draw(31) == 0;
      m_axis_tready <= draw(1);
    end
  end

  // AHB-LITE MASTER
  // The address phase moves on only when the previous one was taken, and hreadyout is read a quarter period
  // before the edge, where it is settled. Writes to CTRL keep ENABLE set and seldom flush, so that the stream
  // keeps moving.
  bit taken_at_edge = 1'b1;
  bit ctrl_write;

  always begin
    @(negedge hclk);
    if (traffic && taken_at_edge) begin
      ctrl_write = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 12'h000;
      ahb_hwdata = $random(seed);
      if (ctrl_write) begin
        ahb_hwdata[0] = 1'b1;
        ahb_hwdata[3] = draw(7) == 0;
      end
      ahb_hsel   = draw(3) != 0;
      ahb_htrans = draw(3);
      ahb_hwrite = draw(1);
      ahb_hsize  = (draw(7) == 0) ? 3'(draw(7)) : 3'd2;
      case (draw(3))
        0:       ahb_haddr = 12'h000;
        1:       ahb_haddr = 12'(4 * draw(1023));
        default: ahb_haddr = 12'(4 * draw(9));
      endcase
    end
    #(HCLK_PERIOD_NS / 4);
    taken_at_edge = ahb_hreadyout === 1'b1;
  end

  // SEQUENCE
  int first_seed;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;

    #(RESET_NS + HCLK_PERIOD_NS / 4);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    checking = 1'b1;

    repeat (IDLE_HCLK_CYCLES) @(posedge hclk);
    traffic = 1'b1;
    repeat (RANDOM_HCLK_CYCLES) @(posedge hclk);

    $display("XCHECK: %0d input beats taken, %0d AHB ERROR responses", beats_taken, error_responses);
    if (unknown_samples != 0 || checked_edges == 0) begin
      $error("XCHECK FAIL: unknown control output at %0d of %0d clock edges", unknown_samples, checked_edges);
    end else begin
      $display("XCHECK PASS: control outputs known at all %0d clock edges after reset (seed %0d)", checked_edges,
               first_seed);
    end
    $finish;
  end

endmodule
