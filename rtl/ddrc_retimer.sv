// DFI pin registers, write data placement and per-rank read data alignment.
module ddrc_retimer
  import ddrc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  cfg_t              cfg,
  input  logic [3:0][14:0]  cmd_address,
  input  logic [3:0][2:0]   cmd_bank,
  input  logic [3:0]        cmd_ras_n,
  input  logic [3:0]        cmd_cas_n,
  input  logic [3:0]        cmd_we_n,
  input  logic [3:0][1:0]   cmd_cs_n,
  input  logic [3:0][1:0]   cmd_cke,
  input  logic [3:0][1:0]   cmd_odt,
  input  logic [3:0]        cmd_reset_n,
  input  logic [3:0]        cmd_rddata_en,
  input  logic              cmd_init_start,
  output logic              init_complete,
  input  logic              wr_burst,
  input  logic              wb_out_valid,
  input  logic [127:0]      wb_out_data,
  input  logic [15:0]       wb_out_mask,
  input  logic              rd_burst,
  input  logic              rd_burst_rank,
  output logic              ret_wr,
  output logic [127:0]      ret_wr_data,
  output logic [14:0]       dfi_address_p0,
  output logic [14:0]       dfi_address_p1,
  output logic [14:0]       dfi_address_p2,
  output logic [14:0]       dfi_address_p3,
  output logic [2:0]        dfi_bank_p0,
  output logic [2:0]        dfi_bank_p1,
  output logic [2:0]        dfi_bank_p2,
  output logic [2:0]        dfi_bank_p3,
  output logic              dfi_ras_n_p0,
  output logic              dfi_ras_n_p1,
  output logic              dfi_ras_n_p2,
  output logic              dfi_ras_n_p3,
  output logic              dfi_cas_n_p0,
  output logic              dfi_cas_n_p1,
  output logic              dfi_cas_n_p2,
  output logic              dfi_cas_n_p3,
  output logic              dfi_we_n_p0,
  output logic              dfi_we_n_p1,
  output logic              dfi_we_n_p2,
  output logic              dfi_we_n_p3,
  output logic [1:0]        dfi_cs_n_p0,
  output logic [1:0]        dfi_cs_n_p1,
  output logic [1:0]        dfi_cs_n_p2,
  output logic [1:0]        dfi_cs_n_p3,
  output logic [1:0]        dfi_cke_p0,
  output logic [1:0]        dfi_cke_p1,
  output logic [1:0]        dfi_cke_p2,
  output logic [1:0]        dfi_cke_p3,
  output logic [1:0]        dfi_odt_p0,
  output logic [1:0]        dfi_odt_p1,
  output logic [1:0]        dfi_odt_p2,
  output logic [1:0]        dfi_odt_p3,
  output logic              dfi_reset_n_p0,
  output logic              dfi_reset_n_p1,
  output logic              dfi_reset_n_p2,
  output logic              dfi_reset_n_p3,
  output logic              dfi_wrdata_en_p0,
  output logic              dfi_wrdata_en_p1,
  output logic              dfi_wrdata_en_p2,
  output logic              dfi_wrdata_en_p3,
  output logic [31:0]       dfi_wrdata_p0,
  output logic [31:0]       dfi_wrdata_p1,
  output logic [31:0]       dfi_wrdata_p2,
  output logic [31:0]       dfi_wrdata_p3,
  output logic [3:0]        dfi_wrdata_mask_p0,
  output logic [3:0]        dfi_wrdata_mask_p1,
  output logic [3:0]        dfi_wrdata_mask_p2,
  output logic [3:0]        dfi_wrdata_mask_p3,
  output logic              dfi_rddata_en_p0,
  output logic              dfi_rddata_en_p1,
  output logic              dfi_rddata_en_p2,
  output logic              dfi_rddata_en_p3,
  input  logic [31:0]       dfi_rddata_p0,
  input  logic [31:0]       dfi_rddata_p1,
  input  logic [31:0]       dfi_rddata_p2,
  input  logic [31:0]       dfi_rddata_p3,
  input  logic              dfi_rddata_valid_p0,
  input  logic              dfi_rddata_valid_p1,
  input  logic              dfi_rddata_valid_p2,
  input  logic              dfi_rddata_valid_p3,
  output logic              dfi_init_start,
  input  logic              dfi_init_complete
);

  // COMMAND REGISTERS
  logic [3:0][14:0] address_q;
  logic [3:0][2:0]  bank_q;
  logic [3:0]       ras_n_q;
  logic [3:0]       cas_n_q;
  logic [3:0]       we_n_q;
  logic [3:0][1:0]  cs_n_q;
  logic [3:0][1:0]  cke_q;
  logic [3:0][1:0]  odt_q;
  logic [3:0]       reset_n_q;
  logic [3:0]       rddata_en_q;
  logic             init_start_q;
  logic             init_complete_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      bank_q <= '0;
      ras_n_q <= '1;
      cas_n_q <= '1;
      we_n_q <= '1;
      cs_n_q <= '1;
      cke_q <= '0;
      odt_q <= '0;
      reset_n_q <= '0;
      rddata_en_q <= '0;
      init_start_q <= 1'b0;
      init_complete_q <= 1'b0;
    end else begin
      address_q <= cmd_address;
      bank_q <= cmd_bank;
      ras_n_q <= cmd_ras_n;
      cas_n_q <= cmd_cas_n;
      we_n_q <= cmd_we_n;
      cs_n_q <= cmd_cs_n;
      cke_q <= cmd_cke;
      odt_q <= cmd_odt;
      reset_n_q <= cmd_reset_n;
      rddata_en_q <= cmd_rddata_en;
      init_start_q <= cmd_init_start;
      init_complete_q <= dfi_init_complete;
    end
  end

  assign dfi_address_p0 = address_q[0];
  assign dfi_address_p1 = address_q[1];
  assign dfi_address_p2 = address_q[2];
  assign dfi_address_p3 = address_q[3];
  assign dfi_bank_p0 = bank_q[0];
  assign dfi_bank_p1 = bank_q[1];
  assign dfi_bank_p2 = bank_q[2];
  assign dfi_bank_p3 = bank_q[3];
  assign dfi_ras_n_p0 = ras_n_q[0];
  assign dfi_ras_n_p1 = ras_n_q[1];
  assign dfi_ras_n_p2 = ras_n_q[2];
  assign dfi_ras_n_p3 = ras_n_q[3];
  assign dfi_cas_n_p0 = cas_n_q[0];
  assign dfi_cas_n_p1 = cas_n_q[1];
  assign dfi_cas_n_p2 = cas_n_q[2];
  assign dfi_cas_n_p3 = cas_n_q[3];
  assign dfi_we_n_p0 = we_n_q[0];
  assign dfi_we_n_p1 = we_n_q[1];
  assign dfi_we_n_p2 = we_n_q[2];
  assign dfi_we_n_p3 = we_n_q[3];
  assign dfi_cs_n_p0 = cs_n_q[0];
  assign dfi_cs_n_p1 = cs_n_q[1];
  assign dfi_cs_n_p2 = cs_n_q[2];
  assign dfi_cs_n_p3 = cs_n_q[3];
  assign dfi_cke_p0 = cke_q[0];
  assign dfi_cke_p1 = cke_q[1];
  assign dfi_cke_p2 = cke_q[2];
  assign dfi_cke_p3 = cke_q[3];
  assign dfi_odt_p0 = odt_q[0];
  assign dfi_odt_p1 = odt_q[1];
  assign dfi_odt_p2 = odt_q[2];
  assign dfi_odt_p3 = odt_q[3];
  assign dfi_reset_n_p0 = reset_n_q[0];
  assign dfi_reset_n_p1 = reset_n_q[1];
  assign dfi_reset_n_p2 = reset_n_q[2];
  assign dfi_reset_n_p3 = reset_n_q[3];
  assign dfi_rddata_en_p0 = rddata_en_q[0];
  assign dfi_rddata_en_p1 = rddata_en_q[1];
  assign dfi_rddata_en_p2 = rddata_en_q[2];
  assign dfi_rddata_en_p3 = rddata_en_q[3];
  assign dfi_init_start = init_start_q;
  assign init_complete = init_complete_q;

  // WRITE DATA
  // wrdata_en leaves on the third edge after wr_burst and the data one
  // cycle later, as the PHY expects.
  logic [1:0]   write_pipe_q;
  logic         wrdata_en_q;
  logic [127:0] wrdata_q;
  logic [15:0]  wrdata_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe_q <= '0;
      wrdata_en_q <= 1'b0;
      wrdata_q <= '0;
      wrdata_mask_q <= '0;
    end else begin
      write_pipe_q <= {write_pipe_q[0], wr_burst};
      wrdata_en_q <= write_pipe_q[1];
      wrdata_q <= wb_out_data;
      wrdata_mask_q <= wb_out_mask;
    end
  end

  assign dfi_wrdata_en_p0 = wrdata_en_q;
  assign dfi_wrdata_en_p1 = wrdata_en_q;
  assign dfi_wrdata_en_p2 = wrdata_en_q;
  assign dfi_wrdata_en_p3 = wrdata_en_q;
  assign dfi_wrdata_p0 = wrdata_q[31:0];
  assign dfi_wrdata_p1 = wrdata_q[63:32];
  assign dfi_wrdata_p2 = wrdata_q[95:64];
  assign dfi_wrdata_p3 = wrdata_q[127:96];
  assign dfi_wrdata_mask_p0 = wrdata_mask_q[3:0];
  assign dfi_wrdata_mask_p1 = wrdata_mask_q[7:4];
  assign dfi_wrdata_mask_p2 = wrdata_mask_q[11:8];
  assign dfi_wrdata_mask_p3 = wrdata_mask_q[15:12];

  // READ CAPTURE
  logic [3:0]   capture_valid_q;
  logic [127:0] capture_data_q;
  logic         capture_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= '0;
    end else begin
      capture_valid_q <= {dfi_rddata_valid_p3, dfi_rddata_valid_p2, dfi_rddata_valid_p1, dfi_rddata_valid_p0};
    end
  end

  always_ff @(posedge clk) begin
    capture_data_q <= {dfi_rddata_p3, dfi_rddata_p2, dfi_rddata_p1, dfi_rddata_p0};
  end

  assign capture_burst = |capture_valid_q;

  // RANK QUEUE
  // Ranks of the RD commands in flight. Bursts return in command order, so
  // the head belongs to the burst in the capture register.
  localparam int RANK_ENTRIES = 16;

  logic [RANK_ENTRIES-1:0] rank_entries;
  logic [4:0]              rank_write_ptr_q;
  logic [4:0]              rank_read_ptr_q;
  logic [4:0]              rank_count;
  logic                    head_rank;
  logic [1:0]              burst_delay;

  assign rank_count = rank_write_ptr_q - rank_read_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_write_ptr_q <= '0;
      rank_read_ptr_q <= '0;
    end else begin
      if (rd_burst) begin
        rank_write_ptr_q <= rank_write_ptr_q + 1'b1;
      end
      if (capture_burst) begin
        rank_read_ptr_q <= rank_read_ptr_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_burst) begin
      rank_entries[rank_write_ptr_q[3:0]] <= rd_burst_rank;
    end
  end

  assign head_rank = rank_entries[rank_read_ptr_q[3:0]];
  assign burst_delay = head_rank ? cfg.rd_align1 : cfg.rd_align0;

  // ALIGNMENT
  // A burst leaves from the capture register or after one or two more
  // registers. A delay of 3 is taken as 2. The selected register drives
  // din0 of the return SRAMs directly, which is the fourth edge after the
  // pins at a delay of 2.
  logic         stage1_valid_q;
  logic         stage1_last_q;     // delay 1, leaves from stage 1
  logic [127:0] stage1_data_q;
  logic         stage2_valid_q;
  logic [127:0] stage2_data_q;
  logic         leave0;
  logic         leave1;
  logic         leave2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= capture_burst & (burst_delay != 2'd0);
      stage1_last_q <= burst_delay == 2'd1;
      stage2_valid_q <= stage1_valid_q & ~stage1_last_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data_q <= capture_data_q;
    stage2_data_q <= stage1_data_q;
  end

  assign leave0 = capture_burst & (burst_delay == 2'd0);
  assign leave1 = stage1_valid_q & stage1_last_q;
  assign leave2 = stage2_valid_q;

  assign ret_wr = leave0 | leave1 | leave2;

  always_comb begin
    if (leave2) begin
      ret_wr_data = stage2_data_q;
    end else if (leave1) begin
      ret_wr_data = stage1_data_q;
    end else begin
      ret_wr_data = capture_data_q;
    end
  end

  // Only the alignment fields of the ring are used here.
  logic unused_cfg;

  assign unused_cfg = ^cfg;

  // CHECKS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  write_data_on_time: assert property (@(posedge clk) disable iff (!checking)
    wb_out_valid == wrdata_en_q);

  phases_valid_together: assert property (@(posedge clk) disable iff (!checking)
    capture_valid_q == 4'b0000 || capture_valid_q == 4'b1111);

  rank_queue_not_full: assert property (@(posedge clk) disable iff (!checking)
    !rd_burst || rank_count != 5'(RANK_ENTRIES) || capture_burst);

  burst_was_commanded: assert property (@(posedge clk) disable iff (!checking)
    !capture_burst || rank_count != '0);

  one_burst_per_write: assert property (@(posedge clk) disable iff (!checking)
    !(leave0 && leave1) && !(leave0 && leave2) && !(leave1 && leave2));

endmodule
