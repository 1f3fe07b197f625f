// One 512x32 return-buffer SRAM with its pin registers and read capture.
module ddrc_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  write_address,   // address of the write in the next cycle
  input  logic        write_enable,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data        // third cycle after read_enable
);

  // PIN REGISTERS
  // The address pins allow only 0.04 ns of transition, so every macro has
  // its own address registers. The keep attribute stops synthesis from
  // merging them across slices.
  logic [8:0] write_address_q;
  logic [8:0] read_address_q;
  logic       read_q;

  (* keep *)
  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    read_address_q <= read_address;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_enable;
    end
  end

  // MACRO
  logic        write_select_n;
  logic        read_select_n;
  logic [31:0] sram_data;
  logic [31:0] unused_port0_data;

  assign write_select_n = ~write_enable;
  assign read_select_n = ~read_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address_q),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address_q),
    .dout1  (sram_data)
  );

  // READ CAPTURE
  // dout1 settles about 3 ns after the falling edge of the read cycle, so
  // this register is placed next to dout1 and has half a cycle.
  logic capture_q;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= read_q;
    end
  end

  ddrc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

  // CHECKS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  same_word_access: assert property (@(posedge clk) disable iff (!checking)
    !(write_enable && read_q && write_address_q == read_address_q));

endmodule
