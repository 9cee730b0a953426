// First-pulse store: two single-port macros per line, holding words of two depths
//
// Word m of a line holds depths 2m (bits 15:0) and 2m+1 (bits 31:16), in the line's even macro
// when m is even and its odd macro when m is odd, at address m >> 1. Each sample on the bus owns
// its macro one edge later, so that a first-pulse odd depth writes its word and a second-pulse
// even depth reads its word for the delay copy, always with the same latency. The correlator's
// reads of a line take any macro cycle the bus leaves free and return their half-word three
// edges later.

module pulse_store (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sample_valid,
  input  logic             sample_second,
  input  logic [1:0]       sample_line,
  input  logic [10:0]      sample_depth,
  input  logic [15:0]      sample_data,

  input  logic [3:0]       read_request,
  input  logic [3:0][10:0] read_depth,
  output logic [3:0]       read_grant,
  output logic [3:0][15:0] read_data,

  output logic             delay_valid,
  output logic [1:0]       delay_line,
  output logic [9:0]       delay_pair,
  output logic [31:0]      delay_data
);

  // bus slot
  logic       bus_write;
  logic       bus_hold;
  logic       bus_delay;
  logic       bus_macro;
  logic [8:0] bus_address;

  assign bus_write = sample_valid && !sample_second && sample_depth[0];
  assign bus_hold = sample_valid && !sample_second && !sample_depth[0];
  assign bus_delay = sample_valid && sample_second && !sample_depth[0];
  assign bus_macro = sample_depth[1];
  assign bus_address = sample_depth[10:2];

  // macro inputs, one register set per macro (index 2 x line + macro)
  logic        chip_enable [8];
  logic        write_enable [8];
  logic [8:0]  address [8];
  logic [31:0] write_data [4];
  logic [31:0] macro_data [8];
  logic [31:0] captured [8];

  for (genvar line = 0; line < 4; line++) begin : g_line
    logic       reader_macro;
    logic [1:0] bus_access;

    assign reader_macro = read_depth[line][1];

    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
      assign bus_access[macro] = (bus_write || bus_delay) && (sample_line == 2'(line)) && (bus_macro == 1'(macro));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          chip_enable[2 * line + macro] <= 1'b0;
          write_enable[2 * line + macro] <= 1'b0;
          address[2 * line + macro] <= '0;
        end else if (bus_access[macro]) begin
          chip_enable[2 * line + macro] <= 1'b1;
          write_enable[2 * line + macro] <= bus_write;
          address[2 * line + macro] <= bus_address;
        end else if (read_grant[line] && (reader_macro == 1'(macro))) begin
          chip_enable[2 * line + macro] <= 1'b1;
          write_enable[2 * line + macro] <= 1'b0;
          address[2 * line + macro] <= read_depth[line][10:2];
        end else begin
          chip_enable[2 * line + macro] <= 1'b0;
          write_enable[2 * line + macro] <= 1'b0;
        end
      end
    end

    assign read_grant[line] = read_request[line] && !bus_access[reader_macro];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_data[line] <= '0;
      end else begin
        if (bus_hold && (sample_line == 2'(line))) begin
          write_data[line][15:0] <= sample_data;
        end
        if (bus_write && (sample_line == 2'(line))) begin
          write_data[line][31:16] <= sample_data;
        end
      end
    end

    // returns, with depth bits 1 and 0 carried along
    logic [2:0] return_macro;
    logic [2:0] return_half;
    logic [31:0] return_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_macro <= '0;
        return_half <= '0;
      end else begin
        return_macro <= {return_macro[1:0], read_depth[line][1]};
        return_half <= {return_half[1:0], read_depth[line][0]};
      end
    end

    assign return_word = return_macro[2] ? captured[2 * line + 1] : captured[2 * line];
    assign read_data[line] = return_half[2] ? return_word[31:16] : return_word[15:0];
  end

  // macros
  sram_sp_512x32 u_store_l0_even (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[0]),
    .read_data    (macro_data[0])
  );

  sram_sp_512x32 u_store_l0_odd (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[0]),
    .read_data    (macro_data[1])
  );

  sram_sp_512x32 u_store_l1_even (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   (write_data[1]),
    .read_data    (macro_data[2])
  );

  sram_sp_512x32 u_store_l1_odd (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (address[3]),
    .write_data   (write_data[1]),
    .read_data    (macro_data[3])
  );

  sram_sp_512x32 u_store_l2_even (
    .clk          (clk),
    .chip_enable  (chip_enable[4]),
    .write_enable (write_enable[4]),
    .address      (address[4]),
    .write_data   (write_data[2]),
    .read_data    (macro_data[4])
  );

  sram_sp_512x32 u_store_l2_odd (
    .clk          (clk),
    .chip_enable  (chip_enable[5]),
    .write_enable (write_enable[5]),
    .address      (address[5]),
    .write_data   (write_data[2]),
    .read_data    (macro_data[5])
  );

  sram_sp_512x32 u_store_l3_even (
    .clk          (clk),
    .chip_enable  (chip_enable[6]),
    .write_enable (write_enable[6]),
    .address      (address[6]),
    .write_data   (write_data[3]),
    .read_data    (macro_data[6])
  );

  sram_sp_512x32 u_store_l3_odd (
    .clk          (clk),
    .chip_enable  (chip_enable[7]),
    .write_enable (write_enable[7]),
    .address      (address[7]),
    .write_data   (write_data[3]),
    .read_data    (macro_data[7])
  );

  // The read data registers load every cycle with no enable, because no logic may sit in front
  // of them and the macro output holds between reads anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < 8; macro++) begin
        captured[macro] <= '0;
      end
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        captured[macro] <= macro_data[macro];
      end
    end
  end

  // delay copy
  logic       delay_stage_valid [3];
  logic [1:0] delay_stage_line [3];
  logic       delay_stage_macro [3];
  logic [9:0] delay_stage_pair [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        delay_stage_valid[stage] <= 1'b0;
        delay_stage_line[stage] <= '0;
        delay_stage_macro[stage] <= 1'b0;
        delay_stage_pair[stage] <= '0;
      end
      delay_valid <= 1'b0;
      delay_line <= '0;
      delay_pair <= '0;
      delay_data <= '0;
    end else begin
      delay_stage_valid[0] <= bus_delay;
      delay_stage_line[0] <= sample_line;
      delay_stage_macro[0] <= bus_macro;
      delay_stage_pair[0] <= sample_depth[10:1];
      for (int stage = 1; stage < 3; stage++) begin
        delay_stage_valid[stage] <= delay_stage_valid[stage - 1];
        delay_stage_line[stage] <= delay_stage_line[stage - 1];
        delay_stage_macro[stage] <= delay_stage_macro[stage - 1];
        delay_stage_pair[stage] <= delay_stage_pair[stage - 1];
      end
      delay_valid <= delay_stage_valid[2];
      if (delay_stage_valid[2]) begin
        delay_line <= delay_stage_line[2];
        delay_pair <= delay_stage_pair[2];
        delay_data <= captured[{delay_stage_line[2], delay_stage_macro[2]}];
      end
    end
  end

endmodule
