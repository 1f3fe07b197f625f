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

  // Seven bits a row are too few to pay for a clock gate and its own tree
  // branch, so the rows are enable flops.
  for (genvar row = 0; row < RLINES; row++) begin : g_store_row
    logic [ENTRY_W-1:0] row_value;

    always_ff @(posedge clk) begin
      if (store_enable[row]) begin
        row_value <= store_value_q;
      end
    end

    assign store_rows[row] = row_value;
  end

  // READ ISSUE
  // The SRAMs sample a line's first read one edge after the write of its
  // second beat. Reads run ahead of the output stage. A beat that finds both
  // entries full is dropped with every read behind it, and reading starts
  // again from that beat.
  logic [WORD_W:0] send_ptr_q;          // next word to read
  logic [WORD_W:0] deliver_ptr_q;       // next word for the output stage
  logic            line_ready;
  logic            issue;
  logic            stage_a_q;           // address in the SRAM pin registers
  logic            stage_b_q;           // SRAM read cycle
  logic            stage_c_q;           // word in the SRAM capture registers
  logic            replay_q;
  logic            output_full;
  logic            load;
  logic            miss;

  assign line_ready = (send_ptr_q[WORD_W:1] != write_ptr_q[WORD_W:1]) | (ret_wr & write_ptr_q[0]);
  assign issue = line_ready & ~replay_q & ~output_full;
  assign load = stage_c_q & ~replay_q & ~output_full;
  assign miss = stage_c_q & ~replay_q & output_full;
  assign response_done = load & deliver_ptr_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_ptr_q <= '0;
      deliver_ptr_q <= '0;
      stage_a_q <= 1'b0;
      stage_b_q <= 1'b0;
      stage_c_q <= 1'b0;
      replay_q <= 1'b0;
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

  // OUTPUT STAGE
  // Two entries beside the north pins: the shown entry drives the pins
  // straight from its flops, and the other entry holds a beat that arrives
  // while the shown one waits. rsp_ready reaches only the flops of the
  // output stage, which are placed next to its pin: shown_full_q,
  // other_full_q and the enables of the shown entry's enable flops. The
  // other entry is written through clock gates whose enables hold no
  // rsp_ready term. Entry writes, SRAM reads and the line release use flops
  // alone. When the shown beat is taken and nothing follows, the shown
  // entry keeps its beat, so the pins keep the last beat while rsp_valid is
  // low.
  logic                shown_full_q;        // shown entry holds a beat
  logic                other_full_q;        // the other entry holds a beat
  logic                taken;
  logic                shown_load;          // shown entry is written
  logic                other_load;          // other entry is written
  logic                shown_last_q;
  logic [ID_W-1:0]     shown_id_q;
  logic [TAG_W-1:0]    shown_tag_q;
  logic                other_last_q;
  logic [ID_W-1:0]     other_id_q;
  logic [TAG_W-1:0]    other_tag_q;
  logic [ENTRY_W-1:0]  deliver_entry;

  assign output_full = shown_full_q & other_full_q;
  assign taken = shown_full_q & rsp_ready;
  // A load goes to the shown entry when it is empty or being emptied with
  // nothing waiting, and to the other entry otherwise. The other entry is
  // written on every load into a full shown entry, and such a beat counts
  // only when the shown one stays.
  assign shown_load = (taken & (other_full_q | load)) | (~shown_full_q & load);
  assign other_load = shown_full_q & load;
  assign deliver_entry = store_rows[deliver_ptr_q[WORD_W-1:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_full_q <= 1'b0;
      other_full_q <= 1'b0;
    end else begin
      if (taken) begin
        shown_full_q <= other_full_q | load;
        other_full_q <= 1'b0;
      end else begin
        shown_full_q <= shown_full_q | load;
        other_full_q <= other_full_q | (shown_full_q & load);
      end
    end
  end

  // Shown entry: a waiting beat moves up, otherwise the load is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_last_q <= 1'b0;
      shown_id_q <= '0;
      shown_tag_q <= '0;
    end else if (shown_load) begin
      if (other_full_q) begin
        shown_last_q <= other_last_q;
        shown_id_q <= other_id_q;
        shown_tag_q <= other_tag_q;
      end else begin
        shown_last_q <= deliver_ptr_q[0];
        shown_id_q <= deliver_entry[ENTRY_W-1:TAG_W];
        shown_tag_q <= deliver_entry[TAG_W-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_last_q <= 1'b0;
      other_id_q <= '0;
      other_tag_q <= '0;
    end else if (other_load) begin
      other_last_q <= deliver_ptr_q[0];
      other_id_q <= deliver_entry[ENTRY_W-1:TAG_W];
      other_tag_q <= deliver_entry[TAG_W-1:0];
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_response_slice
    logic        other_clk;
    logic [31:0] other_data;
    logic [31:0] shown_data;

    ddrc_clock_gate u_other_gate (
      .clk         (clk),
      .enable      (other_load),
      .test_enable (scan_en),
      .gclk        (other_clk)
    );

    always_ff @(posedge other_clk or negedge rst_n) begin
      if (!rst_n) begin
        other_data <= '0;
      end else begin
        other_data <= read_data[32*slice +: 32];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shown_data <= '0;
      end else if (shown_load) begin
        shown_data <= other_full_q ? other_data : read_data[32*slice +: 32];
      end
    end

    assign rsp_data[32*slice +: 32] = shown_data;
  end

  assign rsp_valid = shown_full_q;
  assign rsp_last = shown_last_q;
  assign rsp_id = shown_id_q;
  assign rsp_tag = shown_tag_q;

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
