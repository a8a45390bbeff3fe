`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int MAX_CHAINS = 8;
  localparam int EXTRA_BITS = 32;
  localparam int REPORT_LIMIT = 5;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        ahb_hresetn = 1'b1;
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
  logic        scan_en = 1'b1;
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
  // Both domains shift at the same period and phase.
  always #(SHIFT_PERIOD_NS / 2) clk = !clk;
  always #(SHIFT_PERIOD_NS / 2) hclk = !hclk;

  // CHAINS
  int chains = 0;
  int chain_length[MAX_CHAINS];
  bit chain_inverted[MAX_CHAINS];
  int longest = 0;
  int missing = 0;

  task automatic read_chains();
    void'($value$plusargs("chains=%d", chains));
    if (chains < 1 || chains > MAX_CHAINS) begin
      missing++;
      return;
    end
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), chain_length[i])) begin
        missing++;
      end
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", i), chain_inverted[i])) begin
        missing++;
      end
      if (chain_length[i] > longest) begin
        longest = chain_length[i];
      end
    end
  endtask

  // PATTERNS
  // Every chain gets its own random pattern, so a chain that is joined to another one fails too.
  int seed = 1;
  int first_seed;
  int pattern_bits;
  bit pattern[MAX_CHAINS][$];

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge and scan_out is read there first, so a chain of n flops returns at the
  // falling edge n cycles later what was applied at this one.
  int compared[MAX_CHAINS];
  int mismatches[MAX_CHAINS];
  int failed_chains = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    read_chains();
    if (missing != 0 || longest == 0) begin
      $error("SCAN SHIFT FAIL: chain lengths missing from the plusargs");
      $finish;
    end

    pattern_bits = longest + EXTRA_BITS;
    for (int i = 0; i < chains; i++) begin
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        pattern[i].push_back(1'($random(seed)));
      end
    end

    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < chains; i++) begin
        int position;
        logic expected;
        position = cycle - chain_length[i];
        if (position >= 0 && position < pattern_bits) begin
          expected = pattern[i][position] ^ chain_inverted[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= REPORT_LIMIT) begin
              $display("SCAN SHIFT: chain %0d, bit %0d of the pattern: scan_out %b, expected %b", i, position,
                       scan_out[i], expected);
            end
          end
        end
        scan_in[i] = (cycle < pattern_bits) ? pattern[i][cycle] : 1'b0;
      end
    end

    for (int i = 0; i < chains; i++) begin
      $display("SCAN SHIFT: chain %0d, %0d flops, %s, %0d of %0d bits wrong", i, chain_length[i],
               chain_inverted[i] ? "inverting" : "not inverting", mismatches[i], compared[i]);
      if (mismatches[i] != 0 || compared[i] != pattern_bits) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains do not return their pattern", failed_chains, chains);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains return a %0d-bit pattern at %0.1f ns (seed %0d)", chains, pattern_bits,
               SHIFT_PERIOD_NS, first_seed);
    end
    $finish;
  end

endmodule
