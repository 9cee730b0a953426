// AXI4-Lite register file with ID, SETTINGS, STATUS and four event counters on clk_axi.
// We take one write and one read at a time, and the write address and data may come in
// either order. Event strobes from the core are tallied on clk and added to the counters
// at the next clk_axi edge, so strobes that fall between two bus edges are all kept.

module axi_regs #(
  parameter int LAG_COUNT = 9
) (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        clk_axi_en,
  input  logic        rst_n,
  input  logic        scan_en,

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
  input  logic        axi_rready,

  output logic        settings_enable,
  output logic [3:0]  settings_shift,
  output logic [7:0]  settings_threshold,

  input  logic        status_stored,
  input  logic        status_active,

  input  logic        event_transmit,
  input  logic        event_weak,
  input  logic        event_framing,
  input  logic        event_orphan
);

  localparam logic [15:0] ID_CODE = 16'h5750;
  // Revision from the metal-programmable field's tie cells: 0x03 for release 1.3
  localparam logic [7:0]  REVISION = 8'h03;
  logic [7:0] revision;

  revision_field #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision)
  );

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_SETTINGS = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_COUNTER_CLEAR = 6'h03;
  localparam logic [5:0] WORD_TRANSMITS = 6'h04;
  localparam logic [5:0] WORD_WEAK = 6'h05;
  localparam logic [5:0] WORD_FRAMING = 6'h06;
  localparam logic [5:0] WORD_ORPHANS = 6'h07;

  // Write channel
  logic        address_held;
  logic        data_held;
  logic [5:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic        address_accept;
  logic        data_accept;
  logic        write_fire;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_response_next;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept = axi_wvalid & axi_wready;
  assign write_fire = (address_accept | address_held) & (data_accept | data_held);

  assign address_held_next = (address_accept | address_held) & ~write_fire;
  assign data_held_next = (data_accept | data_held) & ~write_fire;
  assign write_response_next = write_fire | (axi_bvalid & ~axi_bready);

  assign write_word = address_held ? held_address : axi_awaddr[7:2];
  assign write_data = data_held ? held_data : axi_wdata;
  assign write_strobe = data_held ? held_strobe : axi_wstrb;

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_bvalid <= write_response_next;
      axi_awready <= ~address_held_next & ~write_response_next;
      axi_wready <= ~data_held_next & ~write_response_next;
    end
  end

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      held_address <= '0;
      held_data <= '0;
      held_strobe <= '0;
    end else begin
      if (address_accept) begin
        held_address <= axi_awaddr[7:2];
      end
      if (data_accept) begin
        held_data <= axi_wdata;
        held_strobe <= axi_wstrb;
      end
    end
  end

  assign axi_bresp = 2'b00;

  // SETTINGS
  logic settings_write;
  logic settings_gate_enable;
  logic settings_clk;
  logic next_enable;
  logic [3:0] next_shift;
  logic [7:0] next_threshold;

  assign settings_write = write_fire & (write_word == WORD_SETTINGS);

  // The gate also opens during reset. A two-state simulator sees no falling edge on a reset
  // that is low from time zero, so without a clock edge these flops would never load their reset values.
  assign settings_gate_enable = settings_write | ~rst_n;

  assign next_enable = write_strobe[0] ? write_data[0] : settings_enable;
  assign next_shift = write_strobe[1] ? write_data[11:8] : settings_shift;
  assign next_threshold = write_strobe[2] ? write_data[23:16] : settings_threshold;

  clock_gate u_settings_gate (
    .clk         (clk_axi),
    .enable      (settings_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_enable <= 1'b1;
      settings_shift <= 4'd8;
      settings_threshold <= 8'd102;
    end else begin
      settings_enable <= next_enable;
      settings_shift <= next_shift;
      settings_threshold <= next_threshold;
    end
  end

  // Pending events on clk
  logic [3:0] event_strobe;
  logic [1:0] event_pending [4];

  assign event_strobe = {event_orphan, event_framing, event_weak, event_transmit};

  // Keep a two-bit tally rather than a sticky bit. Back-to-back bf_start samples give FRAMING
  // (and ORPHANS) strobes in consecutive cycles, so two can fall before one bus edge.
  // A strobe at the bus edge itself starts the next tally, because that edge adds only the old one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        event_pending[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        event_pending[index] <= (clk_axi_en ? 2'd0 : event_pending[index]) + {1'b0, event_strobe[index]};
      end
    end
  end

  // Checks wait for the first reset, because the state is random before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // tally overflow, which needs clk_axi slower than one edge in three clk cycles
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int index = 0; index < 4; index++) begin
        if (!clk_axi_en && event_strobe[index]) begin
          assert (event_pending[index] != 2'd3);
        end
      end
    end
  end

  // Counters, cleared before the pending events are added. TRANSMITS and WEAK wrap.
  // FRAMING and ORPHANS saturate at 0xFFFF until they are cleared (release 1.2). They
  // limit the amount that they add rather than the sum, because release 1.2 makes the
  // change in metal with spare gates on the amount's two bits: from 0xFFFE up, after
  // the clear, at most one event is added, and none at 0xFFFF. That is exact for up to
  // two events at a bus edge, all that can come while clk_axi_en is high in every
  // second clk cycle, and the assertion below holds the design to it.
  localparam logic [3:0] SATURATES = 4'b1100;
  logic        clear_write;
  logic [3:0]  counter_clear;
  logic [15:0] counter [4];
  logic [15:0] counter_base [4];
  logic [1:0]  counted [4];

  assign clear_write = write_fire & (write_word == WORD_COUNTER_CLEAR) & write_strobe[0];
  assign counter_clear = clear_write ? write_data[3:0] : 4'b0000;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      counter_base[index] = counter_clear[index] ? 16'd0 : counter[index];
      if (SATURATES[index] && (&counter_base[index][15:1])) begin
        counted[index] = {1'b0, ~counter_base[index][0] & (|event_pending[index])};
      end else begin
        counted[index] = event_pending[index];
      end
    end
  end

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        counter[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        counter[index] <= counter_base[index] + {14'd0, counted[index]};
      end
    end
  end

  // at most two events of one counter at a bus edge
  always @(posedge clk) begin
    if (reset_seen && rst_n && clk_axi_en) begin
      for (int index = 0; index < 4; index++) begin
        assert (event_pending[index] != 2'd3);
      end
    end
  end

  // Read channel
  logic        read_accept;
  logic        read_response_next;
  logic [31:0] read_value;

  assign read_accept = axi_arvalid & axi_arready;
  assign read_response_next = read_accept | (axi_rvalid & ~axi_rready);

  always_comb begin
    case (axi_araddr[7:2])
      WORD_ID: read_value = {ID_CODE, 8'(LAG_COUNT), revision};
      WORD_SETTINGS: read_value = {8'd0, settings_threshold, 4'd0, settings_shift, 7'd0, settings_enable};
      WORD_STATUS: read_value = {30'd0, status_active, status_stored};
      WORD_TRANSMITS: read_value = {16'd0, counter[0]};
      WORD_WEAK: read_value = {16'd0, counter[1]};
      WORD_FRAMING: read_value = {16'd0, counter[2]};
      WORD_ORPHANS: read_value = {16'd0, counter[3]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
      axi_rdata <= '0;
    end else begin
      axi_rvalid <= read_response_next;
      axi_arready <= ~read_response_next;
      if (read_accept) begin
        axi_rdata <= read_value;
      end else if (!read_response_next) begin
        axi_rdata <= '0;
      end
    end
  end

  assign axi_rresp = 2'b00;

endmodule
