// Wagtail-PIC pulse-inversion combiner, top level

module wagtail #(
  parameter int LAG_COUNT = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_axi_n,
  input  logic        clk_axi_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [15:0] bf_data,
  input  logic        bf_valid,
  input  logic        bf_start,
  input  logic        bf_second,
  output logic        bf_ready,

  output logic [16:0] hf_data,
  output logic        hf_valid,
  output logic        hf_start,
  input  logic        hf_ready,

  output logic        dp_valid,
  output logic        dp_weak,
  output logic [1:0]  dp_line,
  output logic [5:0]  dp_segment,
  output logic [8:0]  dp_lag,
  output logic [7:0]  dp_quality,

  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  // scan chains are stitched in layout
  assign scan_out = 8'd0;

  // resets and bus clock
  logic core_reset_n;
  logic axi_reset_n;
  logic clk_axi;

  reset_sync u_reset_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_reset_axi (
    .clk         (clk),
    .reset_in_n  (rst_axi_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  clock_divider u_clock_divider (
    .clk          (clk),
    .phase_enable (clk_axi_en),
    .test_mode    (test_mode),
    .clk_axi      (clk_axi)
  );

  // register file
  logic       settings_enable;
  logic [3:0] settings_shift;
  logic [7:0] settings_threshold;
  logic       first_stored;
  logic       status_active;
  logic       status_pulse;
  logic       start_waiting;
  logic       event_transmit;
  logic       event_weak;
  logic       event_framing;
  logic       event_orphan;

  axi_regs #(
    .LAG_COUNT (LAG_COUNT)
  ) u_axi_regs (
    .clk                (clk),
    .clk_axi            (clk_axi),
    .clk_axi_en         (clk_axi_en),
    .rst_n              (axi_reset_n),
    .scan_en            (scan_en),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .settings_enable    (settings_enable),
    .settings_shift     (settings_shift),
    .settings_threshold (settings_threshold),
    .status_stored      (first_stored),
    .status_active      (status_active),
    .event_transmit     (event_transmit),
    .event_weak         (event_weak),
    .event_framing      (event_framing),
    .event_orphan       (event_orphan)
  );

  // west input and the accepted-sample bus
  logic        sample_valid;
  logic        sample_second;
  logic        sample_start;
  logic [1:0]  sample_line;
  logic [10:0] sample_depth;
  logic [15:0] sample_data;
  logic        second_end;
  logic [13:0] second_count;
  logic        second_start_ready;
  logic        second_sample_ready;
  logic [3:0]  pulse_shift;
  logic [7:0]  pulse_threshold;
  logic [3:0]  first_shift;
  logic [6:0]  issue_row;

  stream_in u_stream_in (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .rst_events_n        (axi_reset_n),
    .bf_data             (bf_data),
    .bf_valid            (bf_valid),
    .bf_start            (bf_start),
    .bf_second           (bf_second),
    .bf_ready            (bf_ready),
    .settings_enable     (settings_enable),
    .settings_shift      (settings_shift),
    .settings_threshold  (settings_threshold),
    .second_start_ready  (second_start_ready),
    .second_sample_ready (second_sample_ready),
    .issue_row           (issue_row),
    .sample_valid        (sample_valid),
    .sample_second       (sample_second),
    .sample_start        (sample_start),
    .sample_line         (sample_line),
    .sample_depth        (sample_depth),
    .sample_data         (sample_data),
    .second_end          (second_end),
    .second_count        (second_count),
    .pulse_shift         (pulse_shift),
    .pulse_threshold     (pulse_threshold),
    .first_shift         (first_shift),
    .first_stored        (first_stored),
    .start_waiting       (start_waiting),
    .event_transmit      (event_transmit),
    .event_orphan        (event_orphan),
    .event_framing       (event_framing)
  );

  // first-pulse store
  logic [3:0]       read_request;
  logic [3:0][10:0] read_depth;
  logic [3:0]       read_grant;
  logic [3:0][15:0] read_data;
  logic             delay_valid;
  logic [1:0]       delay_line;
  logic [9:0]       delay_pair;
  logic [31:0]      delay_data;

  pulse_store u_pulse_store (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .sample_valid  (sample_valid),
    .sample_second (sample_second),
    .sample_line   (sample_line),
    .sample_depth  (sample_depth),
    .sample_data   (sample_data),
    .read_request  (read_request),
    .read_depth    (read_depth),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .delay_valid   (delay_valid),
    .delay_line    (delay_line),
    .delay_pair    (delay_pair),
    .delay_data    (delay_data)
  );

  // correlation and lag estimate
  logic                       snapshot_valid;
  logic [1:0]                 snapshot_line;
  logic [5:0]                 snapshot_segment;
  logic [4:0]                 snapshot_centre;
  logic [7:0]                 snapshot_threshold;
  logic [LAG_COUNT-1:0][19:0] snapshot_correlation;
  logic [LAG_COUNT-1:0][18:0] snapshot_energy_first;
  logic [18:0]                snapshot_energy_second;
  logic                       centre_valid;
  logic [1:0]                 centre_line;
  logic [5:0]                 centre_segment;
  logic [4:0]                 centre_value;
  logic                       result_valid;
  logic [1:0]                 result_line;
  logic [5:0]                 result_segment;
  logic [8:0]                 result_combined_lag;

  correlator #(
    .LAG_COUNT (LAG_COUNT)
  ) u_correlator (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .sample_valid           (sample_valid),
    .sample_second          (sample_second),
    .sample_line            (sample_line),
    .sample_depth           (sample_depth),
    .sample_data            (sample_data),
    .pulse_shift            (pulse_shift),
    .pulse_threshold        (pulse_threshold),
    .first_shift            (first_shift),
    .read_request           (read_request),
    .read_depth             (read_depth),
    .read_grant             (read_grant),
    .read_data              (read_data),
    .snapshot_valid         (snapshot_valid),
    .snapshot_line          (snapshot_line),
    .snapshot_segment       (snapshot_segment),
    .snapshot_centre        (snapshot_centre),
    .snapshot_threshold     (snapshot_threshold),
    .snapshot_correlation   (snapshot_correlation),
    .snapshot_energy_first  (snapshot_energy_first),
    .snapshot_energy_second (snapshot_energy_second),
    .centre_valid           (centre_valid),
    .centre_line            (centre_line),
    .centre_segment         (centre_segment),
    .centre_value           (centre_value)
  );

  lag_estimator #(
    .LAG_COUNT (LAG_COUNT)
  ) u_lag_estimator (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .sample_valid           (sample_valid),
    .sample_second          (sample_second),
    .sample_start           (sample_start),
    .snapshot_valid         (snapshot_valid),
    .snapshot_line          (snapshot_line),
    .snapshot_segment       (snapshot_segment),
    .snapshot_centre        (snapshot_centre),
    .snapshot_threshold     (snapshot_threshold),
    .snapshot_correlation   (snapshot_correlation),
    .snapshot_energy_first  (snapshot_energy_first),
    .snapshot_energy_second (snapshot_energy_second),
    .centre_valid           (centre_valid),
    .centre_line            (centre_line),
    .centre_segment         (centre_segment),
    .centre_value           (centre_value),
    .result_valid           (result_valid),
    .result_line            (result_line),
    .result_segment         (result_segment),
    .result_combined_lag    (result_combined_lag),
    .dp_valid               (dp_valid),
    .dp_weak                (dp_weak),
    .dp_line                (dp_line),
    .dp_segment             (dp_segment),
    .dp_lag                 (dp_lag),
    .dp_quality             (dp_quality),
    .event_weak             (event_weak)
  );

  // combination side
  logic             pulse_clear;
  logic [3:0][10:0] second_pairs;
  logic             second_complete;
  logic [6:0]       combined_rows;
  logic [3:0][10:0] first_pairs;
  logic [6:0]       lag_rows;
  logic [3:0]       lag_head_valid;
  logic [3:0][8:0]  lag_head;
  logic [3:0]       lag_take;
  logic             second_read_enable;
  logic [7:0]       second_read_address;
  logic [31:0]      second_read_data;
  logic             first_read_enable;
  logic [7:0]       first_read_address;
  logic [31:0]      first_read_data;
  logic             east_done;

  // STATUS bit 1: the combined pulse that the align buffer holds, or a combined bf_start that
  // stream_in holds while the previous combined pulse leaves the east edge
  assign status_active = status_pulse || start_waiting;

  align_buffer u_align_buffer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .sample_valid        (sample_valid),
    .sample_second       (sample_second),
    .sample_start        (sample_start),
    .sample_line         (sample_line),
    .sample_depth        (sample_depth),
    .sample_data         (sample_data),
    .second_end          (second_end),
    .second_count        (second_count),
    .second_start_ready  (second_start_ready),
    .second_sample_ready (second_sample_ready),
    .delay_valid         (delay_valid),
    .delay_line          (delay_line),
    .delay_pair          (delay_pair),
    .delay_data          (delay_data),
    .result_valid        (result_valid),
    .result_line         (result_line),
    .result_segment      (result_segment),
    .result_combined_lag (result_combined_lag),
    .status_active       (status_pulse),
    .pulse_clear         (pulse_clear),
    .second_pairs        (second_pairs),
    .second_complete     (second_complete),
    .combined_rows       (combined_rows),
    .first_pairs         (first_pairs),
    .lag_rows            (lag_rows),
    .lag_head_valid      (lag_head_valid),
    .lag_head            (lag_head),
    .lag_take            (lag_take),
    .second_read_enable  (second_read_enable),
    .second_read_address (second_read_address),
    .second_read_data    (second_read_data),
    .first_read_enable   (first_read_enable),
    .first_read_address  (first_read_address),
    .first_read_data     (first_read_data),
    .issue_row           (issue_row),
    .east_done           (east_done)
  );

  combiner_out u_combiner_out (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .pulse_clear         (pulse_clear),
    .second_pairs        (second_pairs),
    .second_complete     (second_complete),
    .combined_rows       (combined_rows),
    .first_pairs         (first_pairs),
    .lag_rows            (lag_rows),
    .lag_head_valid      (lag_head_valid),
    .lag_head            (lag_head),
    .lag_take            (lag_take),
    .second_read_enable  (second_read_enable),
    .second_read_address (second_read_address),
    .second_read_data    (second_read_data),
    .first_read_enable   (first_read_enable),
    .first_read_address  (first_read_address),
    .first_read_data     (first_read_data),
    .issue_row           (issue_row),
    .east_done           (east_done),
    .hf_data             (hf_data),
    .hf_valid            (hf_valid),
    .hf_start            (hf_start),
    .hf_ready            (hf_ready)
  );

endmodule
