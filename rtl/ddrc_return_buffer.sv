// Read return buffer of 256 lines in RD issue order, with the response channel.
module ddrc_return_buffer
  import ddrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rd_reserve,
  input  logic [ID_W-1:0]  rd_reserve_id,
  input  logic [TAG_W-1:0] rd_reserve_tag,
  output logic             ret_space,
  output logic             ret_idle,
  input  logic             ret_wr,
  input  logic [127:0]     ret_wr_data,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [127:0]     rsp_data,
  output logic [ID_W-1:0]  rsp_id,
  output logic [TAG_W-1:0] rsp_tag,
  output logic             rsp_last
);

  localparam int WORD_W = RLINE_W + 1;

  // LINE POINTERS
  // Line pointers carry one wrap bit. A word pointer is a line pointer with
  // the beat below it.
  logic [RLINE_W:0]  reserve_ptr_q;      // next line to reserve
  logic [RLINE_W:0]  release_ptr_q;      // oldest line not yet sent
  logic [WORD_W:0]   write_ptr_q;        // next word from the retimer
  logic [WORD_W:0]   write_ptr_d;
  logic [RLINE_W:0]  reserved_lines;
  logic              ret_space_q;
  logic              response_done;

  assign reserved_lines = reserve_ptr_q - release_ptr_q;
  assign write_ptr_d = write_ptr_q + ret_wr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_ptr_q <= '0;
      release_ptr_q <= '0;
      write_ptr_q <= '0;
      ret_space_q <= 1'b0;
    end else begin
      if (rd_reserve) begin
        reserve_ptr_q <= reserve_ptr_q + 1'b1;
      end
      if (response_done) begin
        release_ptr_q <= release_ptr_q + 1'b1;
      end
      write_ptr_q <= write_ptr_d;
      ret_space_q <= (reserved_lines <= (RLINE_W + 1)'(RLINES - 2));
    end
  end

  assign ret_space = ret_space_q;
  assign ret_idle = write_ptr_q == {reserve_ptr_q, 1'b0};

  // ID AND TAG STORE
  // The write is staged one cycle so that the row decode does not follow
  // the long wires from the sequencer.
  localparam int ENTRY_W = ID_W + TAG_W;

  logic                            store_write_q;
  logic [RLINE_W-1:0]              store_line_q;
  logic [ENTRY_W-1:0]              store_value_q;
  logic [RLINES-1:0]               store_enable;
  logic [RLINES-1:0][ENTRY_W-1:0]  store_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_q <= 1'b0;
    end else begin
      store_write_q <= rd_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_reserve) begin
      store_line_q <= reserve_ptr_q[RLINE_W-1:0];
      store_value_q <= {rd_reserve_id, rd_reserve_tag};
    end
  end

  assign store_enable = store_write_q ? (RLINES'(1) << store_line_q) : '0;

  for (genvar row = 0; row < RLINES; row++) begin : g_store_row
    logic               row_clk;
    logic [ENTRY_W-1:0] row_value;

    ddrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable[row]),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= store_value_q;
    end

    assign store_rows[row] = row_value;
  end

  // READ ISSUE
  // The SRAMs sample a line's first read one edge after the write of its
  // second beat. Reads run ahead of the response register. A beat that finds
  // the register full is dropped with every read behind it, and reading
  // starts again from that beat. This replaces a skid buffer.
  logic [WORD_W:0] send_ptr_q;          // next word to read
  logic [WORD_W:0] deliver_ptr_q;       // next word for the response register
  logic            line_ready;
  logic            issue;
  logic            stage_a_q;           // address in the SRAM pin registers
  logic            stage_b_q;           // SRAM read cycle
  logic            stage_c_q;           // word in the SRAM capture registers
  logic            replay_q;
  logic            stalled_q;
  logic            advance;
  logic            load;
  logic            miss;

  assign line_ready = (send_ptr_q[WORD_W:1] != write_ptr_q[WORD_W:1]) | (ret_wr & write_ptr_q[0]);
  assign issue = line_ready & ~replay_q & ~stalled_q;
  assign advance = ~rsp_valid | rsp_ready;
  assign load = stage_c_q & ~replay_q & advance;
  assign miss = stage_c_q & ~replay_q & ~advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_ptr_q <= '0;
      deliver_ptr_q <= '0;
      stage_a_q <= 1'b0;
      stage_b_q <= 1'b0;
      stage_c_q <= 1'b0;
      replay_q <= 1'b0;
      stalled_q <= 1'b0;
    end else begin
      if (replay_q) begin
        send_ptr_q <= deliver_ptr_q;
      end else if (issue) begin
        send_ptr_q <= send_ptr_q + 1'b1;
      end
      if (load) begin
        deliver_ptr_q <= deliver_ptr_q + 1'b1;
      end
      stage_a_q <= issue;
      stage_b_q <= stage_a_q & ~replay_q;
      stage_c_q <= stage_b_q & ~replay_q;
      replay_q <= miss;
      stalled_q <= rsp_valid & ~rsp_ready;
    end
  end

  // SRAM SLICES
  logic [127:0] read_data;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    ddrc_sram_512x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_address (write_ptr_d[WORD_W-1:0]),
      .write_enable  (ret_wr),
      .write_data    (ret_wr_data[32*slice +: 32]),
      .read_enable   (issue),
      .read_address  (send_ptr_q[WORD_W-1:0]),
      .read_data     (read_data[32*slice +: 32])
    );
  end

  // RESPONSE REGISTER
  // The last stage before the north pins. Data is clock gated per slice
  // and held while rsp_valid is high and rsp_ready low.
  logic                rsp_valid_q;
  logic                rsp_last_q;
  logic [ID_W-1:0]     rsp_id_q;
  logic [TAG_W-1:0]    rsp_tag_q;
  logic [ENTRY_W-1:0]  deliver_entry;

  assign deliver_entry = store_rows[deliver_ptr_q[WORD_W-1:1]];
  assign response_done = rsp_valid_q & rsp_ready & rsp_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_last_q <= 1'b0;
      rsp_id_q <= '0;
      rsp_tag_q <= '0;
    end else begin
      rsp_valid_q <= load | (rsp_valid_q & ~rsp_ready);
      if (load) begin
        rsp_last_q <= deliver_ptr_q[0];
        rsp_id_q <= deliver_entry[ENTRY_W-1:TAG_W];
        rsp_tag_q <= deliver_entry[TAG_W-1:0];
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_response_slice
    logic slice_clk;

    ddrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (slice_clk)
    );

    logic [31:0] slice_data;

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_data <= '0;
      end else begin
        slice_data <= read_data[32*slice +: 32];
      end
    end

    assign rsp_data[32*slice +: 32] = slice_data;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_last = rsp_last_q;
  assign rsp_id = rsp_id_q;
  assign rsp_tag = rsp_tag_q;

  // CHECKS
  logic             checking;
  logic [RLINE_W:0] read_line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      read_line_q <= '0;
    end else begin
      checking <= 1'b1;
      read_line_q <= send_ptr_q[WORD_W:1];
    end
  end

  reserve_not_full: assert property (@(posedge clk) disable iff (!checking)
    !rd_reserve || reserved_lines != (RLINE_W + 1)'(RLINES));

  write_of_reserved_line: assert property (@(posedge clk) disable iff (!checking)
    !ret_wr || write_ptr_q[WORD_W:1] != reserve_ptr_q);

  read_of_complete_line: assert property (@(posedge clk) disable iff (!checking)
    !stage_a_q || read_line_q != write_ptr_q[WORD_W:1]);

endmodule
