// Four-state reset bench: the block's control outputs must be known once both resets have been applied

`timescale 1ns/1ps

module reset_tb;

  localparam real HALF_PERIOD = 4.1665;
  localparam integer RESET_EDGES = 4;
  localparam integer CHECK_CYCLES = 32;
  localparam integer REPORT_LIMIT = 20;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         rst_axi_n = 1'b0;
  reg         clk_axi_en = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  reg  [15:0] bf_data = 16'd0;
  reg         bf_valid = 1'b0;
  reg         bf_start = 1'b0;
  reg         bf_second = 1'b0;
  wire        bf_ready;
  wire [16:0] hf_data;
  wire        hf_valid;
  wire        hf_start;
  reg         hf_ready = 1'b0;
  wire        dp_valid;
  wire        dp_weak;
  wire [1:0]  dp_line;
  wire [5:0]  dp_segment;
  wire [8:0]  dp_lag;
  wire [7:0]  dp_quality;
  reg  [7:0]  axi_awaddr = 8'd0;
  reg         axi_awvalid = 1'b0;
  wire        axi_awready;
  reg  [31:0] axi_wdata = 32'd0;
  reg  [3:0]  axi_wstrb = 4'd0;
  reg         axi_wvalid = 1'b0;
  wire        axi_wready;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  reg         axi_bready = 1'b0;
  reg  [7:0]  axi_araddr = 8'd0;
  reg         axi_arvalid = 1'b0;
  wire        axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rvalid;
  reg         axi_rready = 1'b0;

  wagtail dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .clk_axi_en  (clk_axi_en),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bf_data     (bf_data),
    .bf_valid    (bf_valid),
    .bf_start    (bf_start),
    .bf_second   (bf_second),
    .bf_ready    (bf_ready),
    .hf_data     (hf_data),
    .hf_valid    (hf_valid),
    .hf_start    (hf_start),
    .hf_ready    (hf_ready),
    .dp_valid    (dp_valid),
    .dp_weak     (dp_weak),
    .dp_line     (dp_line),
    .dp_segment  (dp_segment),
    .dp_lag      (dp_lag),
    .dp_quality  (dp_quality),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // Every input idles low, ready inputs too, so that a handshake register
  // that no reset clears keeps its unknown value in sight.
  always #(HALF_PERIOD) clk = ~clk;

  // Divider phase, high in every second clk cycle
  always @(posedge clk)
    clk_axi_en <= #0.5 ~clk_axi_en;

  // Checks
  integer cycle = 0;
  integer samples = 0;
  integer unknown = 0;

  task expect_known(input [8*12:1] name, input value);
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= REPORT_LIMIT)
          $display("XCHECK unknown %0s in cycle %0d (%0.1f ns)", name, cycle, $realtime);
      end
    end
  endtask

  // The reset takes effect right after the second edge that samples it low,
  // so checking starts at the falling edge after the third.
  // Before the reset takes effect the outputs should be unknown, which shows
  // that the models start from X at all.
  integer unknown_before = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle == 1) begin
      unknown_before = (^bf_ready === 1'bx) + (^hf_valid === 1'bx) + (^hf_start === 1'bx) + (^dp_valid === 1'bx)
                     + (^axi_awready === 1'bx) + (^axi_wready === 1'bx) + (^axi_arready === 1'bx)
                     + (^axi_bvalid === 1'bx) + (^axi_rvalid === 1'bx) + (^axi_bresp === 1'bx)
                     + (^axi_rresp === 1'bx) + (^scan_out === 1'bx);
      $display("XCHECK before the reset takes effect: %0d of 12 control outputs unknown", unknown_before);
    end
    if (cycle >= 3) begin
      expect_known("bf_ready", ^bf_ready);
      expect_known("hf_valid", ^hf_valid);
      expect_known("hf_start", ^hf_start);
      expect_known("dp_valid", ^dp_valid);
      expect_known("axi_awready", ^axi_awready);
      expect_known("axi_wready", ^axi_wready);
      expect_known("axi_arready", ^axi_arready);
      expect_known("axi_bvalid", ^axi_bvalid);
      expect_known("axi_rvalid", ^axi_rvalid);
      expect_known("axi_bresp", ^axi_bresp);
      expect_known("axi_rresp", ^axi_rresp);
      expect_known("scan_out", ^scan_out);
    end
  end

  // Both resets low for the minimum of 4 rising edges, then released
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    #1;
    $display("XCHECK done: %0d samples over %0d cycles, %0d unknown", samples, cycle - 2, unknown);
    $finish;
  end

endmodule
