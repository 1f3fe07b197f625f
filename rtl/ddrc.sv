// Two-rank DDR3L controller with a DFI 1:4 PHY interface.
module ddrc
  import ddrc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  // CLOCK, RESET, SCAN
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,

  // REQUEST
  input  logic         req_valid,
  output logic [7:0]   req_ready,
  input  logic         req_write,
  input  logic [2:0]   req_id,
  input  logic [3:0]   req_tag,
  input  logic [24:0]  req_addr,

  // WRITE DATA
  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic [127:0] wd_data,
  input  logic [15:0]  wd_strb,
  input  logic         wd_last,

  // RESPONSE
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [2:0]   rsp_id,
  output logic [3:0]   rsp_tag,
  output logic         rsp_last,

  // DFI COMMAND
  output logic [14:0]  dfi_address_p0,
  output logic [14:0]  dfi_address_p1,
  output logic [14:0]  dfi_address_p2,
  output logic [14:0]  dfi_address_p3,
  output logic [2:0]   dfi_bank_p0,
  output logic [2:0]   dfi_bank_p1,
  output logic [2:0]   dfi_bank_p2,
  output logic [2:0]   dfi_bank_p3,
  output logic         dfi_ras_n_p0,
  output logic         dfi_ras_n_p1,
  output logic         dfi_ras_n_p2,
  output logic         dfi_ras_n_p3,
  output logic         dfi_cas_n_p0,
  output logic         dfi_cas_n_p1,
  output logic         dfi_cas_n_p2,
  output logic         dfi_cas_n_p3,
  output logic         dfi_we_n_p0,
  output logic         dfi_we_n_p1,
  output logic         dfi_we_n_p2,
  output logic         dfi_we_n_p3,
  output logic [1:0]   dfi_cs_n_p0,
  output logic [1:0]   dfi_cs_n_p1,
  output logic [1:0]   dfi_cs_n_p2,
  output logic [1:0]   dfi_cs_n_p3,
  output logic [1:0]   dfi_cke_p0,
  output logic [1:0]   dfi_cke_p1,
  output logic [1:0]   dfi_cke_p2,
  output logic [1:0]   dfi_cke_p3,
  output logic [1:0]   dfi_odt_p0,
  output logic [1:0]   dfi_odt_p1,
  output logic [1:0]   dfi_odt_p2,
  output logic [1:0]   dfi_odt_p3,
  output logic         dfi_reset_n_p0,
  output logic         dfi_reset_n_p1,
  output logic         dfi_reset_n_p2,
  output logic         dfi_reset_n_p3,

  // DFI WRITE
  output logic         dfi_wrdata_en_p0,
  output logic         dfi_wrdata_en_p1,
  output logic         dfi_wrdata_en_p2,
  output logic         dfi_wrdata_en_p3,
  output logic [31:0]  dfi_wrdata_p0,
  output logic [31:0]  dfi_wrdata_p1,
  output logic [31:0]  dfi_wrdata_p2,
  output logic [31:0]  dfi_wrdata_p3,
  output logic [3:0]   dfi_wrdata_mask_p0,
  output logic [3:0]   dfi_wrdata_mask_p1,
  output logic [3:0]   dfi_wrdata_mask_p2,
  output logic [3:0]   dfi_wrdata_mask_p3,

  // DFI READ
  output logic         dfi_rddata_en_p0,
  output logic         dfi_rddata_en_p1,
  output logic         dfi_rddata_en_p2,
  output logic         dfi_rddata_en_p3,
  input  logic [31:0]  dfi_rddata_p0,
  input  logic [31:0]  dfi_rddata_p1,
  input  logic [31:0]  dfi_rddata_p2,
  input  logic [31:0]  dfi_rddata_p3,
  input  logic         dfi_rddata_valid_p0,
  input  logic         dfi_rddata_valid_p1,
  input  logic         dfi_rddata_valid_p2,
  input  logic         dfi_rddata_valid_p3,

  // DFI STATUS
  output logic         dfi_init_start,
  input  logic         dfi_init_complete
);

  localparam int ENTRIES = REQUESTERS * QUEUE_DEPTH;
  localparam int AGE_LIMIT = 2;                                 // frame starts until an entry is urgent
  // Longest wait of the fairness bound in frames: (AGE_LIMIT + ENTRIES + R + Z) frames and 3 cycles.
  // A rank has at most one refresh per trefi_cycles of the wait and one more, and a ZQCS follows
  // one of those refreshes or the one before. At the longest frame (63 cycles) and the shortest
  // trefi_cycles supported at the default timing (4 x (84/4 + 2 x 16 + 6) = 236 cycles) the wait
  // is at most (AGE_LIMIT + ENTRIES + 4) x 236 / (236 - 2 x 63) frames.
  localparam int FRAME_MAX = 63;
  localparam int TREFI_MIN = 236;
  localparam int AGE_SPAN = ((AGE_LIMIT + ENTRIES + 4) * TREFI_MIN + TREFI_MIN - 2 * FRAME_MAX - 1)
                            / (TREFI_MIN - 2 * FRAME_MAX);
  localparam int AGE_W = $clog2(AGE_SPAN + 3);                  // holds AGE_SPAN + 1 below all ones

  // RESETS
  logic ctl_reset_n;
  logic ring_reset_n;

  ddrc_reset_sync u_ctl_reset (
    .clk         (ctl_clk),
    .rst_in_n    (ctl_rst_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (ctl_reset_n)
  );

  ddrc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (ring_reset_n)
  );

  // Scan chains are stitched in the netlist after placement.
  assign scan_out = '0;

  // REGISTER RING
  cfg_t cfg;
  logic cfg_reload_busy;
  logic cfg_load_pending;
  logic cfg_apply_ok;
  logic cfg_applied;
  logic init_done;
  logic overlap_error;
  logic wd_error;

  ddrc_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (ctl_reset_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .cfg_reload_busy   (cfg_reload_busy),
    .cfg_load_pending  (cfg_load_pending),
    .cfg_apply_ok      (cfg_apply_ok),
    .cfg_applied       (cfg_applied),
    .init_done         (init_done),
    .overlap_error     (overlap_error),
    .wd_error          (wd_error)
  );

  // REQUEST INTAKE
  logic                        accept_open;
  logic                        wd_open;
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_ready;
  logic [ENTRIES-1:0]          entry_urgent;
  logic [ENTRIES-1:0][AGE_W-1:0] entry_age;
  logic [ENTRIES-1:0]          entry_write;
  logic [ENTRIES-1:0]          entry_rank;
  logic [ENTRIES-1:0][2:0]     entry_bank;
  logic [ENTRIES-1:0][14:0]    entry_row;
  logic [ENTRIES-1:0][5:0]     entry_col;
  logic [ENTRIES-1:0][3:0]     entry_tag;
  logic [ENTRIES-1:0][6:0]     entry_wslot;
  logic                        grant_valid;
  logic [ENTRIES-1:0]          grant;
  logic                        frame_start;
  logic                        queues_empty;
  logic                        wb_line_valid;
  logic [6:0]                  wb_line_slot;
  logic                        wb_line_take;

  assign accept_open = cfg.enable & init_done & ~cfg_load_pending & ~cfg_reload_busy;
  assign wd_open = ~cfg_reload_busy;

  ddrc_intake #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .AGE_LIMIT   (AGE_LIMIT),
    .AGE_SPAN    (AGE_SPAN),
    .AGE_W       (AGE_W)
  ) u_intake (
    .clk           (ctl_clk),
    .rst_n         (ctl_reset_n),
    .accept_open   (accept_open),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_id        (req_id),
    .req_tag       (req_tag),
    .req_addr      (req_addr),
    .wb_line_valid (wb_line_valid),
    .wb_line_slot  (wb_line_slot),
    .wb_line_take  (wb_line_take),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_urgent  (entry_urgent),
    .entry_age     (entry_age),
    .entry_write   (entry_write),
    .entry_rank    (entry_rank),
    .entry_bank    (entry_bank),
    .entry_row     (entry_row),
    .entry_col     (entry_col),
    .entry_tag     (entry_tag),
    .entry_wslot   (entry_wslot),
    .grant_valid   (grant_valid),
    .grant         (grant),
    .frame_start   (frame_start),
    .queues_empty  (queues_empty)
  );

  // BUNDLE SEQUENCER
  logic                 ret_space;
  logic                 ret_idle;
  logic                 rd_reserve;
  logic [2:0]           rd_reserve_id;
  logic [3:0]           rd_reserve_tag;
  logic                 rd_burst;
  logic                 rd_burst_rank;
  logic                 wr_burst;
  logic [6:0]           wr_burst_slot;
  logic                 wr_burst_beat;
  logic                 wb_idle;
  logic                 init_complete;
  logic [3:0][14:0]     cmd_address;
  logic [3:0][2:0]      cmd_bank;
  logic [3:0]           cmd_ras_n;
  logic [3:0]           cmd_cas_n;
  logic [3:0]           cmd_we_n;
  logic [3:0][1:0]      cmd_cs_n;
  logic [3:0][1:0]      cmd_cke;
  logic [3:0][1:0]      cmd_odt;
  logic [3:0]           cmd_reset_n;
  logic [3:0]           cmd_rddata_en;
  logic                 cmd_init_start;

  ddrc_sequencer #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .AGE_W       (AGE_W)
  ) u_sequencer (
    .clk              (ctl_clk),
    .rst_n            (ctl_reset_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .cfg_load_pending (cfg_load_pending),
    .cfg_apply_ok     (cfg_apply_ok),
    .cfg_applied      (cfg_applied),
    .init_done        (init_done),
    .overlap_error    (overlap_error),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_urgent     (entry_urgent),
    .entry_age        (entry_age),
    .entry_write      (entry_write),
    .entry_rank       (entry_rank),
    .entry_bank       (entry_bank),
    .entry_row        (entry_row),
    .entry_col        (entry_col),
    .entry_tag        (entry_tag),
    .entry_wslot      (entry_wslot),
    .grant_valid      (grant_valid),
    .grant            (grant),
    .frame_start      (frame_start),
    .queues_empty     (queues_empty),
    .ret_space        (ret_space),
    .ret_idle         (ret_idle),
    .rd_reserve       (rd_reserve),
    .rd_reserve_id    (rd_reserve_id),
    .rd_reserve_tag   (rd_reserve_tag),
    .rd_burst         (rd_burst),
    .rd_burst_rank    (rd_burst_rank),
    .wr_burst         (wr_burst),
    .wr_burst_slot    (wr_burst_slot),
    .wr_burst_beat    (wr_burst_beat),
    .wb_idle          (wb_idle),
    .init_complete    (init_complete),
    .cmd_address      (cmd_address),
    .cmd_bank         (cmd_bank),
    .cmd_ras_n        (cmd_ras_n),
    .cmd_cas_n        (cmd_cas_n),
    .cmd_we_n         (cmd_we_n),
    .cmd_cs_n         (cmd_cs_n),
    .cmd_cke          (cmd_cke),
    .cmd_odt          (cmd_odt),
    .cmd_reset_n      (cmd_reset_n),
    .cmd_rddata_en    (cmd_rddata_en),
    .cmd_init_start   (cmd_init_start)
  );

  // WRITE BUFFER
  logic         wb_out_valid;
  logic [127:0] wb_out_data;
  logic [15:0]  wb_out_mask;
  logic         status_clear;

  assign status_clear = cfg_applied & cfg.clear_status;

  ddrc_write_buffer u_write_buffer (
    .clk           (ctl_clk),
    .rst_n         (ctl_reset_n),
    .scan_en       (scan_en),
    .wd_open       (wd_open),
    .wd_valid      (wd_valid),
    .wd_ready      (wd_ready),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .wd_last       (wd_last),
    .status_clear  (status_clear),
    .wd_error      (wd_error),
    .wb_line_valid (wb_line_valid),
    .wb_line_slot  (wb_line_slot),
    .wb_line_take  (wb_line_take),
    .wr_burst      (wr_burst),
    .wr_burst_slot (wr_burst_slot),
    .wr_burst_beat (wr_burst_beat),
    .wb_out_valid  (wb_out_valid),
    .wb_out_data   (wb_out_data),
    .wb_out_mask   (wb_out_mask),
    .wb_idle       (wb_idle)
  );

  // DATA-PATH RETIMER
  logic         ret_wr;
  logic [127:0] ret_wr_data;

  ddrc_retimer u_retimer (
    .clk                 (ctl_clk),
    .rst_n               (ctl_reset_n),
    .cfg                 (cfg),
    .cmd_address         (cmd_address),
    .cmd_bank            (cmd_bank),
    .cmd_ras_n           (cmd_ras_n),
    .cmd_cas_n           (cmd_cas_n),
    .cmd_we_n            (cmd_we_n),
    .cmd_cs_n            (cmd_cs_n),
    .cmd_cke             (cmd_cke),
    .cmd_odt             (cmd_odt),
    .cmd_reset_n         (cmd_reset_n),
    .cmd_rddata_en       (cmd_rddata_en),
    .cmd_init_start      (cmd_init_start),
    .init_complete       (init_complete),
    .wr_burst            (wr_burst),
    .wb_out_valid        (wb_out_valid),
    .wb_out_data         (wb_out_data),
    .wb_out_mask         (wb_out_mask),
    .rd_burst            (rd_burst),
    .rd_burst_rank       (rd_burst_rank),
    .ret_wr              (ret_wr),
    .ret_wr_data         (ret_wr_data),
    .dfi_address_p0      (dfi_address_p0),
    .dfi_address_p1      (dfi_address_p1),
    .dfi_address_p2      (dfi_address_p2),
    .dfi_address_p3      (dfi_address_p3),
    .dfi_bank_p0         (dfi_bank_p0),
    .dfi_bank_p1         (dfi_bank_p1),
    .dfi_bank_p2         (dfi_bank_p2),
    .dfi_bank_p3         (dfi_bank_p3),
    .dfi_ras_n_p0        (dfi_ras_n_p0),
    .dfi_ras_n_p1        (dfi_ras_n_p1),
    .dfi_ras_n_p2        (dfi_ras_n_p2),
    .dfi_ras_n_p3        (dfi_ras_n_p3),
    .dfi_cas_n_p0        (dfi_cas_n_p0),
    .dfi_cas_n_p1        (dfi_cas_n_p1),
    .dfi_cas_n_p2        (dfi_cas_n_p2),
    .dfi_cas_n_p3        (dfi_cas_n_p3),
    .dfi_we_n_p0         (dfi_we_n_p0),
    .dfi_we_n_p1         (dfi_we_n_p1),
    .dfi_we_n_p2         (dfi_we_n_p2),
    .dfi_we_n_p3         (dfi_we_n_p3),
    .dfi_cs_n_p0         (dfi_cs_n_p0),
    .dfi_cs_n_p1         (dfi_cs_n_p1),
    .dfi_cs_n_p2         (dfi_cs_n_p2),
    .dfi_cs_n_p3         (dfi_cs_n_p3),
    .dfi_cke_p0          (dfi_cke_p0),
    .dfi_cke_p1          (dfi_cke_p1),
    .dfi_cke_p2          (dfi_cke_p2),
    .dfi_cke_p3          (dfi_cke_p3),
    .dfi_odt_p0          (dfi_odt_p0),
    .dfi_odt_p1          (dfi_odt_p1),
    .dfi_odt_p2          (dfi_odt_p2),
    .dfi_odt_p3          (dfi_odt_p3),
    .dfi_reset_n_p0      (dfi_reset_n_p0),
    .dfi_reset_n_p1      (dfi_reset_n_p1),
    .dfi_reset_n_p2      (dfi_reset_n_p2),
    .dfi_reset_n_p3      (dfi_reset_n_p3),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_en_p2    (dfi_wrdata_en_p2),
    .dfi_wrdata_en_p3    (dfi_wrdata_en_p3),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_wrdata_p2       (dfi_wrdata_p2),
    .dfi_wrdata_p3       (dfi_wrdata_p3),
    .dfi_wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .dfi_wrdata_mask_p2  (dfi_wrdata_mask_p2),
    .dfi_wrdata_mask_p3  (dfi_wrdata_mask_p3),
    .dfi_rddata_en_p0    (dfi_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi_rddata_en_p1),
    .dfi_rddata_en_p2    (dfi_rddata_en_p2),
    .dfi_rddata_en_p3    (dfi_rddata_en_p3),
    .dfi_rddata_p0       (dfi_rddata_p0),
    .dfi_rddata_p1       (dfi_rddata_p1),
    .dfi_rddata_p2       (dfi_rddata_p2),
    .dfi_rddata_p3       (dfi_rddata_p3),
    .dfi_rddata_valid_p0 (dfi_rddata_valid_p0),
    .dfi_rddata_valid_p1 (dfi_rddata_valid_p1),
    .dfi_rddata_valid_p2 (dfi_rddata_valid_p2),
    .dfi_rddata_valid_p3 (dfi_rddata_valid_p3),
    .dfi_init_start      (dfi_init_start),
    .dfi_init_complete   (dfi_init_complete)
  );

  // RETURN BUFFER
  ddrc_return_buffer u_return_buffer (
    .clk            (ctl_clk),
    .rst_n          (ctl_reset_n),
    .scan_en        (scan_en),
    .rd_reserve     (rd_reserve),
    .rd_reserve_id  (rd_reserve_id),
    .rd_reserve_tag (rd_reserve_tag),
    .ret_space      (ret_space),
    .ret_idle       (ret_idle),
    .ret_wr         (ret_wr),
    .ret_wr_data    (ret_wr_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_id         (rsp_id),
    .rsp_tag        (rsp_tag),
    .rsp_last       (rsp_last)
  );

endmodule
