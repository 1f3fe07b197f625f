// Write data buffer of 128 line slots with byte masks and a queue of complete lines.
module ddrc_write_buffer
  import ddrc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               wd_open,
  input  logic               wd_valid,
  output logic               wd_ready,
  input  logic [127:0]       wd_data,
  input  logic [15:0]        wd_strb,
  input  logic               wd_last,
  input  logic               status_clear,
  output logic               wd_error,
  output logic               wb_line_valid,
  output logic [WSLOT_W-1:0] wb_line_slot,
  input  logic               wb_line_take,
  input  logic               wr_burst,
  input  logic [WSLOT_W-1:0] wr_burst_slot,
  input  logic               wr_burst_beat,
  output logic               wb_out_valid,
  output logic [127:0]       wb_out_data,
  output logic [15:0]        wb_out_mask,
  output logic               wb_idle
);

  // SLOT ALLOCATION
  logic [WSLOTS-1:0]  free_q;
  logic [WSLOT_W-1:0] next_slot_q;         // reserved for the next line
  logic               next_slot_valid_q;
  logic [WSLOT_W-1:0] line_slot_q;         // slot of the line being received
  logic               beat_q;              // beat index of the next accepted beat
  logic               wd_ready_q;
  logic               release_q;
  logic [WSLOT_W-1:0] release_slot_q;
  logic [WSLOT_W-1:0] first_free;
  logic               any_free;
  logic               accept;
  logic               stray;
  logic               take;
  logic               line_start;
  logic               line_end;
  logic               refill;
  logic [WSLOT_W-1:0] write_slot;
  logic [WSLOTS-1:0]  free_d;
  logic               next_slot_valid_d;
  logic               beat_d;

  // Lowest free slot as a tree of pairwise choices, seven mux levels deep.
  // A loop written as a priority chain stays a 128-deep ripple after mapping.
  logic [WSLOT_W:0][WSLOTS-1:0]                level_valid;
  logic [WSLOT_W:0][WSLOTS-1:0][WSLOT_W-1:0]   level_index;

  assign level_valid[0] = free_q;

  for (genvar slot = 0; slot < WSLOTS; slot++) begin : g_leaf
    assign level_index[0][slot] = '0;
  end

  for (genvar level = 1; level <= WSLOT_W; level++) begin : g_level
    for (genvar node = 0; node < (WSLOTS >> level); node++) begin : g_node
      logic low_valid;
      logic high_valid;
      logic [WSLOT_W-1:0] low_index;
      logic [WSLOT_W-1:0] high_index;

      assign low_valid = level_valid[level-1][2*node];
      assign high_valid = level_valid[level-1][2*node+1];
      assign low_index = level_index[level-1][2*node];
      assign high_index = level_index[level-1][2*node+1] | WSLOT_W'(1 << (level - 1));
      assign level_valid[level][node] = low_valid | high_valid;
      assign level_index[level][node] = low_valid ? low_index : high_index;
    end

    for (genvar node = (WSLOTS >> level); node < WSLOTS; node++) begin : g_unused
      assign level_valid[level][node] = 1'b0;
      assign level_index[level][node] = '0;
    end
  end

  assign first_free = level_index[WSLOT_W][0];
  assign any_free = level_valid[WSLOT_W][0];
  assign accept = wd_valid & wd_ready_q;
  assign stray = accept & ~beat_q & wd_last;
  assign take = accept & ~stray;
  assign line_start = take & ~beat_q;
  assign line_end = take & beat_q;
  assign refill = ~next_slot_valid_q & any_free;
  assign write_slot = beat_q ? line_slot_q : next_slot_q;

  always_comb begin
    free_d = free_q;
    if (refill) begin
      free_d[first_free] = 1'b0;
    end
    if (release_q) begin
      free_d[release_slot_q] = 1'b1;
    end
  end

  assign next_slot_valid_d = refill | (next_slot_valid_q & ~line_start);
  assign beat_d = beat_q ^ take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '1;
      next_slot_q <= '0;
      next_slot_valid_q <= 1'b0;
      line_slot_q <= '0;
      beat_q <= 1'b0;
      wd_ready_q <= 1'b0;
    end else begin
      free_q <= free_d;
      if (refill) begin
        next_slot_q <= first_free;
      end
      next_slot_valid_q <= next_slot_valid_d;
      if (line_start) begin
        line_slot_q <= next_slot_q;
      end
      beat_q <= beat_d;
      wd_ready_q <= wd_open & (beat_d | next_slot_valid_d);
    end
  end

  assign wd_ready = wd_ready_q;

  // WD_LAST CHECK
  // A stray second beat is transferred and dropped. A second beat without
  // wd_last still ends its line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wd_error <= 1'b0;
    end else begin
      if (accept && wd_last != beat_q) begin
        wd_error <= 1'b1;
      end else if (status_clear) begin
        wd_error <= 1'b0;
      end
    end
  end

  // INPUT STAGE
  // These registers sit between the north pins and din0 of the write row.
  logic               input_valid_q;
  logic               input_end_q;
  logic [WSLOT_W-1:0] input_slot_q;
  logic [127:0]       input_data_q;
  logic [15:0]        input_strb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_end_q <= 1'b0;
      input_slot_q <= '0;
    end else begin
      input_valid_q <= take;
      input_end_q <= line_end;
      input_slot_q <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= wd_data;
    input_strb_q <= wd_strb;
  end

  // MASK ARRAY
  // A row holds both beats of a slot (bit 1 = byte not written) and is
  // written once, when the line is complete.
  logic                     line_done;
  logic [15:0]              first_mask_q;
  logic [31:0]              row_mask;
  logic [WSLOTS-1:0]        row_enable;
  logic [WSLOTS-1:0][31:0]  mask_rows;

  assign line_done = input_valid_q & input_end_q;
  assign row_mask = {~input_strb_q, first_mask_q};
  assign row_enable = line_done ? (WSLOTS'(1) << input_slot_q) : '0;

  always_ff @(posedge clk) begin
    if (input_valid_q && !input_end_q) begin
      first_mask_q <= ~input_strb_q;
    end
  end

  // Enable flops, because the placer spreads a row's bits over about 470 um
  // towards the four slices, further than a clock gate can drive.
  for (genvar row = 0; row < WSLOTS; row++) begin : g_mask_row
    logic [31:0] row_bits;

    always_ff @(posedge clk) begin
      if (row_enable[row]) begin
        row_bits <= row_mask;
      end
    end

    assign mask_rows[row] = row_bits;
  end

  // COMPLETE LINES
  // Slots in the order their lines were completed. The n-th entry belongs
  // to the n-th accepted write request.
  logic [WSLOT_W:0]                queue_write_ptr_q;
  logic [WSLOT_W:0]                queue_read_ptr_q;
  logic [WSLOT_W:0]                queue_count;
  logic [WSLOTS-1:0]               entry_enable;
  logic [WSLOTS-1:0][WSLOT_W-1:0]  queue_entries;

  assign queue_count = queue_write_ptr_q - queue_read_ptr_q;
  assign entry_enable = line_done ? (WSLOTS'(1) << queue_write_ptr_q[WSLOT_W-1:0]) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr_q <= '0;
      queue_read_ptr_q <= '0;
    end else begin
      if (line_done) begin
        queue_write_ptr_q <= queue_write_ptr_q + 1'b1;
      end
      if (wb_line_take) begin
        queue_read_ptr_q <= queue_read_ptr_q + 1'b1;
      end
    end
  end

  // Seven bits are too few to pay for a clock gate and its own tree branch,
  // so the entries are enable flops.
  for (genvar entry = 0; entry < WSLOTS; entry++) begin : g_queue_entry
    logic [WSLOT_W-1:0] entry_slot;

    always_ff @(posedge clk) begin
      if (entry_enable[entry]) begin
        entry_slot <= input_slot_q;
      end
    end

    assign queue_entries[entry] = entry_slot;
  end

  assign wb_line_valid = queue_count != '0;
  assign wb_line_slot = queue_entries[queue_read_ptr_q[WSLOT_W-1:0]];

  // READ PIPELINE
  // A burst strobed in cycle c is presented in cycle c+3. The slot of a
  // beat 1 burst is freed at the edge that ends cycle c+1, where the SRAMs
  // sample its address. New data reaches the slot three edges later at the
  // earliest.
  logic [2:0]         read_pipe_q;
  logic [WSLOT_W-1:0] mask_slot_q;
  logic               mask_beat_q;
  logic [15:0]        mask_read_q;
  logic [15:0]        mask_out_q;
  logic [31:0]        read_row;

  assign read_row = mask_rows[mask_slot_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
      release_q <= 1'b0;
      mask_read_q <= '0;
      mask_out_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], wr_burst};
      release_q <= wr_burst & wr_burst_beat;
      if (read_pipe_q[0]) begin
        mask_read_q <= mask_beat_q ? read_row[31:16] : read_row[15:0];
      end
      if (read_pipe_q[1]) begin
        mask_out_q <= mask_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_burst) begin
      mask_slot_q <= wr_burst_slot;
      mask_beat_q <= wr_burst_beat;
      release_slot_q <= wr_burst_slot;
    end
  end

  assign wb_out_valid = read_pipe_q[2];
  assign wb_out_mask = mask_out_q;
  assign wb_idle = read_pipe_q == '0;

  // SRAM SLICES
  // Slice N holds bits 32N+31:32N of word slot*2+beat.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    ddrc_sram_256x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_address ({write_slot, beat_q}),
      .write_enable  (input_valid_q),
      .write_data    (input_data_q[32*slice +: 32]),
      .read_enable   (wr_burst),
      .read_address  ({wr_burst_slot, wr_burst_beat}),
      .read_data     (wb_out_data[32*slice +: 32])
    );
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

  queue_not_full: assert property (@(posedge clk) disable iff (!checking)
    !line_done || queue_count != (WSLOT_W + 1)'(WSLOTS));

  queue_not_empty: assert property (@(posedge clk) disable iff (!checking)
    !wb_line_take || wb_line_valid);

  burst_of_held_slot: assert property (@(posedge clk) disable iff (!checking)
    !wr_burst || !free_q[wr_burst_slot]);

  release_of_held_slot: assert property (@(posedge clk) disable iff (!checking)
    !release_q || !free_q[release_slot_q]);

endmodule
