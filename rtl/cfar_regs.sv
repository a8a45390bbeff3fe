// AHB-Lite register slave on the fabric clock.
module cfar_regs #(
  parameter int LANES = 2
) (
  input  logic              hclk,
  input  logic              ahb_hresetn,
  input  logic              scan_en,

  // AHB-LITE SLAVE
  input  logic              ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       ahb_haddr,        // word addresses only
  input  logic [1:0]        ahb_htrans,       // NONSEQ and SEQ are served alike
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,       // no register is wider than 18 bits
  // verilator lint_on UNUSEDSIGNAL
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  // CONFIGURATION
  output logic [3:0]        config_guard,
  output logic [9:0]        config_recip,
  output logic [15:0]       config_floor,
  output logic [64*16-1:0]  config_table,

  // HANDSHAKES WITH THE CORE
  output logic              enable_request,
  output logic              commit_request,
  input  logic              commit_acknowledge,
  output logic              snapshot_request,
  input  logic              snapshot_acknowledge,
  output logic              flush_request,
  input  logic              flush_acknowledge,
  input  logic [1:0]        error_request,      // frame, line
  output logic [1:0]        error_acknowledge,

  // COUNTER SNAPSHOT
  input  logic [31:0]       snapshot_pixels,
  input  logic [31:0]       snapshot_detections,
  input  logic [31:0]       snapshot_stalls
);

  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_GUARD      = 10'h002;
  localparam logic [9:0] ADDR_RECIP      = 10'h003;
  localparam logic [9:0] ADDR_FLOOR      = 10'h004;
  localparam logic [9:0] ADDR_PIXELS     = 10'h005;
  localparam logic [9:0] ADDR_DETECTIONS = 10'h006;
  localparam logic [9:0] ADDR_STALLS     = 10'h007;
  localparam logic [9:0] ADDR_ID         = 10'h008;
  localparam logic [3:0] TABLE_PAGE      = 4'h1;

  localparam logic [31:0] ID_VALUE = {16'h0CFA, 8'd11, 8'(LANES)};

  logic reset;

  assign reset = !ahb_hresetn;

  // SYNCHRONIZERS FROM THE CORE
  logic       commit_ack_sync;
  logic       snapshot_ack_sync;
  logic       flush_ack_sync;
  logic [1:0] error_request_sync;

  cfar_sync #(
    .WIDTH (5)
  ) u_sync (
    .clk (hclk),
    .d   ({error_request, flush_acknowledge, snapshot_acknowledge, commit_acknowledge}),
    .q   ({error_request_sync, flush_ack_sync, snapshot_ack_sync, commit_ack_sync})
  );

  // ADDRESS PHASE
  logic address_phase;
  logic size_word;

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_word     = ahb_hsize == 3'd2;

  // DATA PHASE STATE
  logic        write_wait;      // first write cycle, hwdata is registered
  logic        write_decide;    // second write cycle, taken or refused
  logic        error_first;
  logic        error_second;
  logic [9:0]  write_address;
  logic        write_size_word;
  logic [17:0] write_data;
  logic        write_refused;

  always_ff @(posedge hclk) begin
    if (reset) begin
      write_wait   <= 1'b0;
      write_decide <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_wait   <= address_phase && ahb_hwrite;
      write_decide <= write_wait;
      error_first  <= address_phase && !ahb_hwrite && !size_word;
      error_second <= error_first || (write_decide && write_refused);
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase && ahb_hwrite) begin
      write_address   <= ahb_haddr[11:2];
      write_size_word <= size_word;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_wait) begin
      write_data <= ahb_hwdata[17:0];
    end
  end

  // WRITE DECODE
  logic       select_ctrl;
  logic       select_status;
  logic       select_guard;
  logic       select_recip;
  logic       select_floor;
  logic       select_table;
  logic [5:0] table_index;
  logic       guard_legal;
  logic       recip_legal;
  logic       commit_pending;
  logic       write_accept;

  assign select_ctrl   = write_address == ADDR_CTRL;
  assign select_status = write_address == ADDR_STATUS;
  assign select_guard  = write_address == ADDR_GUARD;
  assign select_recip  = write_address == ADDR_RECIP;
  assign select_floor  = write_address == ADDR_FLOOR;
  assign select_table  = write_address[9:6] == TABLE_PAGE;
  assign table_index   = write_address[5:0];

  always_comb begin
    case (write_data[3:0])
      4'd3, 4'd5, 4'd7, 4'd9, 4'd11: guard_legal = 1'b1;
      default:                       guard_legal = 1'b0;
    endcase
  end

  assign recip_legal = write_data[17:10] == 8'd0;

  // Refusals are decided from the registered hwdata in the second data-phase
  // cycle, because the bus budgets leave no time to check hwdata directly.
  assign write_refused = !write_size_word
                      || (select_guard && (!guard_legal || commit_pending))
                      || (select_recip && (!recip_legal || commit_pending))
                      || ((select_floor || select_table) && commit_pending);

  assign write_accept = write_decide && !write_refused;

  // BUS RESPONSE
  logic [31:0] read_data;

  assign ahb_hreadyout = !(write_wait || error_first || (write_decide && write_refused));
  assign ahb_hresp     = error_first || error_second || (write_decide && write_refused);
  assign ahb_hrdata    = read_data;

  // CTRL
  logic ctrl_write;
  logic ctrl_enable;
  logic ctrl_enable_next;
  logic enable_delay;

  assign ctrl_write       = write_accept && select_ctrl;
  assign ctrl_enable_next = ctrl_write ? write_data[0] : ctrl_enable;

  always_ff @(posedge hclk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
    end
  end

  // ENABLE is delayed two cycles towards the core, so that a commit written
  // in the same CTRL write reaches the core ahead of it.
  always_ff @(posedge hclk) begin
    if (reset) begin
      enable_delay   <= 1'b0;
      enable_request <= 1'b0;
    end else begin
      enable_delay   <= ctrl_enable;
      enable_request <= enable_delay;
    end
  end

  // COMMIT HANDSHAKE
  logic commit_start;
  logic commit_request_next;

  assign commit_pending      = commit_request || commit_ack_sync;
  assign commit_start        = ctrl_write && write_data[1] && !commit_pending;
  assign commit_request_next = (commit_request || commit_start) && !commit_ack_sync;

  always_ff @(posedge hclk) begin
    if (reset) begin
      commit_request <= 1'b0;
    end else begin
      commit_request <= commit_request_next;
    end
  end

  // SNAPSHOT HANDSHAKE
  logic snapshot_busy;
  logic snapshot_ready;
  logic snapshot_start;
  logic snapshot_done;
  logic snapshot_busy_next;
  logic snapshot_ready_next;
  logic snapshot_request_next;

  assign snapshot_start        = ctrl_write && write_data[2] && !snapshot_busy;
  assign snapshot_done         = snapshot_request && snapshot_ack_sync;
  assign snapshot_busy_next    = (snapshot_busy || snapshot_start) && !snapshot_done;
  assign snapshot_ready_next   = (snapshot_ready && !snapshot_start) || snapshot_done;
  assign snapshot_request_next = snapshot_busy_next && (snapshot_request || !snapshot_ack_sync);

  always_ff @(posedge hclk) begin
    if (reset) begin
      snapshot_busy    <= 1'b0;
      snapshot_ready   <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      snapshot_busy    <= snapshot_busy_next;
      snapshot_ready   <= snapshot_ready_next;
      snapshot_request <= snapshot_request_next;
    end
  end

  // SNAPSHOT REGISTERS
  logic [31:0] pixels;
  logic [31:0] detections;
  logic [31:0] stalls;
  logic [31:0] pixels_next;
  logic [31:0] detections_next;
  logic [31:0] stalls_next;

  assign pixels_next     = snapshot_done ? snapshot_pixels : pixels;
  assign detections_next = snapshot_done ? snapshot_detections : detections;
  assign stalls_next     = snapshot_done ? snapshot_stalls : stalls;

  always_ff @(posedge hclk) begin
    if (reset) begin
      pixels     <= 32'd0;
      detections <= 32'd0;
      stalls     <= 32'd0;
    end else begin
      pixels     <= pixels_next;
      detections <= detections_next;
      stalls     <= stalls_next;
    end
  end

  // FLUSH HANDSHAKE
  logic flush_busy;
  logic flush_start;
  logic flush_done;
  logic flush_busy_next;
  logic flush_request_next;

  assign flush_start        = ctrl_write && write_data[3] && !flush_busy;
  assign flush_done         = flush_request && flush_ack_sync;
  assign flush_busy_next    = (flush_busy || flush_start) && !flush_done;
  assign flush_request_next = flush_busy_next && (flush_request || !flush_ack_sync);

  always_ff @(posedge hclk) begin
    if (reset) begin
      flush_busy    <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      flush_busy    <= flush_busy_next;
      flush_request <= flush_request_next;
    end
  end

  // ERROR HANDSHAKES
  // The acknowledge is the request as last seen. It is set during reset, so
  // that a request still high from before a reset sets no bit after it.
  logic [1:0] error_seen;
  logic [1:0] error_event;
  logic [1:0] error_clear;
  logic [1:0] error_sticky;
  logic [1:0] error_sticky_next;

  assign error_event       = error_request_sync & ~error_seen;
  assign error_clear       = (write_accept && select_status) ? write_data[9:8] : 2'b00;
  assign error_sticky_next = (error_sticky & ~error_clear) | error_event;
  assign error_acknowledge = error_seen;

  always_ff @(posedge hclk) begin
    if (reset) begin
      error_seen   <= 2'b11;
      error_sticky <= 2'b00;
    end else begin
      error_seen   <= error_request_sync;
      error_sticky <= error_sticky_next;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge hclk) begin
    if (write_accept && select_guard) begin
      config_guard <= write_data[3:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (write_accept && select_recip) begin
      config_recip <= write_data[9:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (write_accept && select_floor) begin
      config_floor <= write_data[15:0];
    end
  end

  // SCALE TABLE
  for (genvar entry = 0; entry < 64; entry++) begin : g_table
    logic        clk_entry;
    logic [15:0] entry_value;

    cfar_clock_gate u_gate_table (
      .clk         (hclk),
      .enable      (write_accept && select_table && (table_index == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_value <= write_data[15:0];
    end

    assign config_table[entry*16 +: 16] = entry_value;
  end

  // READ DATA
  // A read returns the value its register takes at the end of the address
  // phase, which includes a write that completes in that cycle.
  logic [9:0]  read_address;
  logic [5:0]  read_index;
  logic [15:0] read_table;
  logic [31:0] read_value;
  logic [31:0] status_next;

  assign read_address = ahb_haddr[11:2];
  assign read_index   = read_address[5:0];

  assign status_next = {22'd0, error_sticky_next, 4'd0,
                        snapshot_busy_next, flush_busy_next, snapshot_ready_next,
                        commit_request_next || commit_ack_sync};

  always_comb begin
    if (write_accept && select_table && (table_index == read_index)) begin
      read_table = write_data[15:0];
    end else begin
      read_table = config_table[read_index*16 +: 16];
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDR_CTRL:       read_value = {31'd0, ctrl_enable_next};
      ADDR_STATUS:     read_value = status_next;
      ADDR_GUARD:      read_value = {28'd0, (write_accept && select_guard) ? write_data[3:0] : config_guard};
      ADDR_RECIP:      read_value = {22'd0, (write_accept && select_recip) ? write_data[9:0] : config_recip};
      ADDR_FLOOR:      read_value = {16'd0, (write_accept && select_floor) ? write_data[15:0] : config_floor};
      ADDR_PIXELS:     read_value = pixels_next;
      ADDR_DETECTIONS: read_value = detections_next;
      ADDR_STALLS:     read_value = stalls_next;
      ADDR_ID:         read_value = ID_VALUE;
      default: begin
        if (read_address[9:6] == TABLE_PAGE) begin
          read_value = {16'd0, read_table};
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      read_data <= 32'd0;
    end else if (address_phase && !ahb_hwrite && size_word) begin
      read_data <= read_value;
    end else begin
      read_data <= 32'd0;
    end
  end

endmodule
