// Bundle sequencer: slot table, slot selection, DFI commands, refresh, ZQCS and initialisation.
module ddrc_sequencer
  import ddrc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  parameter int AGE_W = 7
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                         scan_en,     // no clock gates in this unit
  input  cfg_t                                         cfg,         // rd_align0/1 belong to the retimer
  // verilator lint_on UNUSEDSIGNAL

  // REGISTER RING
  input  logic                                         cfg_load_pending,
  output logic                                         cfg_apply_ok,
  input  logic                                         cfg_applied,
  output logic                                         init_done,
  output logic                                         overlap_error,

  // QUEUE ENTRIES
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0]            entry_valid,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0]            entry_ready,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0]            entry_urgent,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0][AGE_W-1:0] entry_age,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0]            entry_write,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0]            entry_rank,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0][BANK_W-1:0]  entry_bank,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0][ROW_W-1:0]   entry_row,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0][COL_W-1:0]   entry_col,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0][TAG_W-1:0]   entry_tag,
  input  logic [REQUESTERS*QUEUE_DEPTH-1:0][WSLOT_W-1:0] entry_wslot,
  output logic                                         grant_valid,
  output logic [REQUESTERS*QUEUE_DEPTH-1:0]            grant,
  output logic                                         frame_start,
  input  logic                                         queues_empty,

  // DATA PATH
  input  logic                                         ret_space,
  input  logic                                         ret_idle,
  output logic                                         rd_reserve,
  output logic [ID_W-1:0]                              rd_reserve_id,
  output logic [TAG_W-1:0]                             rd_reserve_tag,
  output logic                                         rd_burst,
  output logic                                         rd_burst_rank,
  output logic                                         wr_burst,
  output logic [WSLOT_W-1:0]                           wr_burst_slot,
  output logic                                         wr_burst_beat,
  input  logic                                         wb_idle,

  // DFI COMMAND, ONE CYCLE AHEAD OF THE PINS
  input  logic                                         init_complete,
  output logic [3:0][14:0]                             cmd_address,
  output logic [3:0][2:0]                              cmd_bank,
  output logic [3:0]                                   cmd_ras_n,
  output logic [3:0]                                   cmd_cas_n,
  output logic [3:0]                                   cmd_we_n,
  output logic [3:0][1:0]                              cmd_cs_n,
  output logic [3:0][1:0]                              cmd_cke,
  output logic [3:0][1:0]                              cmd_odt,
  output logic [3:0]                                   cmd_reset_n,
  output logic [3:0]                                   cmd_rddata_en,
  output logic                                         cmd_init_start
);

  localparam int ENTRIES = REQUESTERS * QUEUE_DEPTH;
  localparam int ODT_W = 16;

  typedef struct packed {
    logic               valid;
    logic               write;
    logic               rank;
    logic [BANK_W-1:0]  bank;
    logic [COL_W-1:0]   col;
    logic [WSLOT_W-1:0] wslot;
  } line_t;

  typedef enum logic [2:0] {
    INIT_OFF,
    INIT_PHY,
    INIT_RESET,
    INIT_CKE,
    INIT_TXPR,
    INIT_MODE,
    INIT_ZQ,
    INIT_DONE
  } init_state_t;

  // DERIVED TIMING
  // Registered from the working copy. A load is followed by one settle cycle, so these
  // are current before the first slot of the new frame.

  logic [1:0] read_phase;
  logic [1:0] write_phase;
  logic [2:0] read_stage;               // cycles from ACT to RD
  logic [2:0] write_stage;
  logic [2:0] read_data_stage;          // cycles from ACT to the first rddata_en
  logic [2:0] write_burst_stage;        // cycles from the decision to the first wr_burst
  logic [6:0] read_after_read_same;
  logic [6:0] read_after_read_other;
  logic [6:0] write_after_read;
  logic [6:0] write_after_write_same;
  logic [6:0] write_after_write_other;
  logic [6:0] read_after_write_other;
  logic [6:0] write_to_read;
  logic [6:0] read_head_time;
  logic [6:0] write_head_time;
  logic [6:0] read_precharge;
  logic [6:0] write_precharge;
  logic [ODT_W-1:0] odt_window;

  logic [4:0] rl_sum;
  logic [4:0] wl_sum;
  logic [4:0] read_cas_sum;
  logic [4:0] write_cas_sum;
  logic [1:0] read_pad;
  logic [1:0] write_pad;
  logic [5:0] read_data_sum;
  logic [5:0] write_data_sum;
  logic [3:0] read_data_cycles;
  logic [3:0] write_burst_cycles;
  logic [7:0] write_after_read_sum;
  logic [7:0] read_after_write_sum;

  always_comb begin
    rl_sum = {1'b0, cfg.cl} + {1'b0, cfg.al};
    wl_sum = {1'b0, cfg.cwl} + {1'b0, cfg.al};
    read_pad = 2'd0 - 2'(cfg.trcd + rl_sum[3:0]);
    write_pad = 2'd0 - 2'(cfg.trcd + wl_sum[3:0]);
    read_cas_sum = {1'b0, cfg.trcd} + {3'b000, read_pad};
    write_cas_sum = {1'b0, cfg.trcd} + {3'b000, write_pad};
    read_data_sum = {4'b0000, read_cas_sum[1:0]} + {1'b0, cfg.trddata_en};
    write_data_sum = {4'b0000, write_cas_sum[1:0]} + {1'b0, cfg.tphy_wrlat};
    read_data_cycles = {1'b0, read_cas_sum[4:2]} + 4'(read_data_sum >> 2);
    write_burst_cycles = {1'b0, write_cas_sum[4:2]} + 4'(write_data_sum >> 2);
    write_after_read_sum = {3'b000, read_cas_sum} + {3'b000, rl_sum} + 8'd6;
    read_after_write_sum = {3'b000, write_cas_sum} + {3'b000, wl_sum} + 8'd6;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= '0;
      write_phase <= '0;
      read_stage <= 3'd1;
      write_stage <= 3'd1;
      read_data_stage <= 3'd1;
      write_burst_stage <= '0;
      read_after_read_same <= '0;
      read_after_read_other <= '0;
      write_after_read <= '0;
      write_after_write_same <= '0;
      write_after_write_other <= '0;
      read_after_write_other <= '0;
      write_to_read <= '0;
      read_head_time <= '0;
      write_head_time <= '0;
      read_precharge <= '0;
      write_precharge <= '0;
      odt_window <= '0;
    end else begin
      read_phase <= read_cas_sum[1:0];
      write_phase <= write_cas_sum[1:0];

      // Pipeline taps end at stage 7, so later settings are clamped.
      read_stage <= (read_cas_sum[4:2] == 3'd0) ? 3'd1 : (read_cas_sum[4:2] > 3'd6) ? 3'd6 : read_cas_sum[4:2];
      write_stage <= (write_cas_sum[4:2] == 3'd0) ? 3'd1 : (write_cas_sum[4:2] > 3'd6) ? 3'd6 : write_cas_sum[4:2];
      read_data_stage <= (read_data_cycles > 4'd6) ? 3'd6 : read_data_cycles[2:0];
      write_burst_stage <= (write_burst_cycles < 4'd2) ? 3'd0 : (write_burst_cycles > 4'd8) ? 3'd6 : 3'(write_burst_cycles - 4'd2);

      // Bus spacing after a line, counted from its ACT, for the head check
      read_after_read_same <= {2'b00, read_cas_sum} + {3'b000, cfg.tccd};
      read_after_read_other <= {2'b00, read_cas_sum} + 7'd6;
      write_after_read <= (write_after_read_sum > {3'b000, wl_sum}) ? 7'(write_after_read_sum - {3'b000, wl_sum}) : '0;
      write_after_write_same <= {2'b00, write_cas_sum} + {3'b000, cfg.tccd};
      write_after_write_other <= {2'b00, write_cas_sum} + 7'd6;
      read_after_write_other <= (read_after_write_sum > {3'b000, rl_sum}) ? 7'(read_after_write_sum - {3'b000, rl_sum}) : '0;
      write_to_read <= {2'b00, write_cas_sum} + {2'b00, wl_sum} + 7'd4 + {3'b000, cfg.twtr};
      read_head_time <= {2'b00, read_cas_sum} + 7'd4;
      write_head_time <= {2'b00, write_cas_sum} + 7'd4;

      // Auto-precharge start after RDA and WRA, CAS phase included
      read_precharge <= {5'b00000, read_cas_sum[1:0]} + {3'b000, cfg.al} + {3'b000, cfg.trtp};
      write_precharge <= {5'b00000, write_cas_sum[1:0]} + {2'b00, wl_sum} + 7'd4 + {3'b000, cfg.twr};

      // ODT from the WR for 6 tCK (ODTH8), counted from phase 0 of the WR cycle
      odt_window <= ODT_W'(6'b111111) << write_cas_sum[1:0];
    end
  end

  // INITIALISATION

  init_state_t init_state;
  logic [15:0] init_count;
  logic [2:0]  mode_index;
  logic        enable_seen;
  logic        mode_issue;
  logic        zq_issue;
  logic [2:0]  mode_bank;
  logic [14:0] mode_value;
  logic [15:0] mode_wait;
  logic        initialising;

  assign mode_issue = (init_state == INIT_MODE) && (init_count == '0) && (mode_index != 3'd4);
  assign zq_issue = (init_state == INIT_MODE) && (init_count == '0) && (mode_index == 3'd4);
  assign initialising = (init_state != INIT_OFF) && (init_state != INIT_DONE);

  // MR2, MR3, MR1, MR0, then ZQCL
  always_comb begin
    case (mode_index)
      3'd0: begin
        mode_bank = 3'd2;
        mode_value = cfg.mr2;
        mode_wait = {12'h000, cfg.tmrd_cycles};
      end
      3'd1: begin
        mode_bank = 3'd3;
        mode_value = cfg.mr3;
        mode_wait = {12'h000, cfg.tmrd_cycles};
      end
      3'd2: begin
        mode_bank = 3'd1;
        mode_value = cfg.mr1;
        mode_wait = {12'h000, cfg.tmrd_cycles};
      end
      3'd3: begin
        mode_bank = 3'd0;
        mode_value = cfg.mr0;
        mode_wait = {12'h000, cfg.tmod_cycles};
      end
      default: begin
        mode_bank = 3'd0;
        mode_value = 15'h0400;
        mode_wait = {8'h00, cfg.tzqinit_cycles};
      end
    endcase
  end

  // A wait of N cycles holds its state for N cycles, at least one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= INIT_OFF;
      init_count <= '0;
      mode_index <= '0;
      enable_seen <= 1'b0;
      init_done <= 1'b0;
    end else begin
      enable_seen <= cfg.enable;
      init_done <= 1'b0;
      if (!cfg.enable) begin
        init_state <= INIT_OFF;
      end else if (!enable_seen) begin
        init_state <= INIT_PHY;
      end else begin
        if (init_count != '0) begin
          init_count <= init_count - 16'd1;
        end
        case (init_state)
          INIT_PHY: begin
            if (init_complete) begin
              init_state <= INIT_RESET;
              init_count <= (cfg.reset_wait_cycles == '0) ? '0 : cfg.reset_wait_cycles - 16'd1;
            end
          end
          INIT_RESET: begin
            if (init_count == '0) begin
              init_state <= INIT_CKE;
              init_count <= (cfg.cke_wait_cycles == '0) ? '0 : cfg.cke_wait_cycles - 16'd1;
            end
          end
          INIT_CKE: begin
            if (init_count == '0) begin
              init_state <= INIT_TXPR;
              init_count <= (cfg.txpr_cycles == '0) ? '0 : {8'h00, cfg.txpr_cycles} - 16'd1;
            end
          end
          INIT_TXPR: begin
            if (init_count == '0) begin
              init_state <= INIT_MODE;
              mode_index <= '0;
            end
          end
          INIT_MODE: begin
            if (init_count == '0) begin
              init_count <= (mode_wait == '0) ? '0 : mode_wait - 16'd1;
              mode_index <= mode_index + 3'd1;
              if (mode_index == 3'd4) begin
                init_state <= INIT_ZQ;
              end
            end
          end
          INIT_ZQ: begin
            if (init_count == '0) begin
              init_state <= INIT_DONE;
              init_done <= 1'b1;
            end
          end
          INIT_DONE: begin
            init_done <= 1'b1;
          end
          default: begin
            init_state <= INIT_OFF;
          end
        endcase
      end
    end
  end

  // FRAME AND SLOT TABLE
  // frame_count is the DFI-pin cycle, within the frame, of the ACT decided this cycle.

  logic       running;
  logic       settle;                   // first cycle after a load window
  logic [5:0] frame_count;
  logic [5:0] frame_count_next;
  logic       arrival;
  logic       arrival_rank;
  logic       arrival_write;
  logic       arrival_rank_next;
  logic       arrival_write_next;
  bundle_t [3:0] slot_table;
  logic [3:0] bundle_hit;

  assign running = cfg.enable && init_done;
  assign slot_table = cfg.bundle;

  always_comb begin
    if (!running || settle || frame_count >= cfg.frame_cycles - 6'd1) begin
      frame_count_next = '0;
    end else begin
      frame_count_next = frame_count + 6'd1;
    end
    for (int i = 0; i < 4; i++) begin
      bundle_hit[i] = slot_table[i].enable && (slot_table[i].start == frame_count_next);
    end
    arrival_rank_next = 1'b0;
    arrival_write_next = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (bundle_hit[i]) begin
        arrival_rank_next = slot_table[i].rank;
        arrival_write_next = slot_table[i].write;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      arrival <= 1'b0;
      arrival_rank <= 1'b0;
      arrival_write <= 1'b0;
    end else begin
      frame_count <= frame_count_next;
      arrival <= |bundle_hit;
      arrival_rank <= arrival_rank_next;
      arrival_write <= arrival_write_next;
    end
  end

  assign frame_start = running && !settle && (frame_count == '0);

  // BUNDLE ENGINE
  // A bundle decides its four slots at steps 0, 2, 4 and 6 and holds the engine through
  // step 7, so the next head is at least two cycles after the last slot.

  logic       head_pending;
  logic       head_pending_rank;
  logic       head_pending_write;
  logic       head_valid;
  logic       head_rank;
  logic       head_write;
  logic       head_empty;
  logic       head_ok;
  logic       launch;
  logic       head_delay;
  logic       head_drop;
  logic       engine_busy;
  logic [2:0] engine_step;
  logic       engine_rank;
  logic       engine_write;
  logic       engine_empty;
  logic       slot_go;
  logic       slot_rank;                // registered, see below
  logic       slot_write;
  logic       slot_rank_next;
  logic       slot_write_next;
  logic [1:0] refresh_due;
  logic       load_hold;
  logic       zqcs_hold;

  // A drained load takes no new head, so the bundle in progress ends and the load can
  // apply wherever the table puts its last bundle.
  assign load_hold = cfg_load_pending && queues_empty && !(|entry_valid);

  assign head_valid = running && !settle && !load_hold && (head_pending || arrival);
  assign head_rank = head_pending ? head_pending_rank : arrival_rank;
  assign head_write = head_pending ? head_pending_write : arrival_write;
  assign head_empty = refresh_due[head_rank] || zqcs_hold;
  assign launch = head_valid && !engine_busy && (head_empty || head_ok);
  assign head_delay = head_valid && !launch;
  assign head_drop = running && !settle && !load_hold && head_pending && arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pending <= 1'b0;
      head_pending_rank <= 1'b0;
      head_pending_write <= 1'b0;
      engine_busy <= 1'b0;
      engine_step <= '0;
      engine_rank <= 1'b0;
      engine_write <= 1'b0;
      engine_empty <= 1'b0;
    end else if (!running) begin
      head_pending <= 1'b0;
      engine_busy <= 1'b0;
      engine_step <= '0;
    end else begin
      head_pending <= head_delay;
      head_pending_rank <= head_rank;
      head_pending_write <= head_write;
      if (launch) begin
        engine_busy <= 1'b1;
        engine_step <= 3'd1;
        engine_rank <= head_rank;
        engine_write <= head_write;
        engine_empty <= head_empty;
      end else if (engine_busy) begin
        engine_step <= engine_step + 3'd1;
        if (engine_step == 3'd7) begin
          engine_busy <= 1'b0;
        end
      end
    end
  end

  assign slot_go = running && (engine_busy ? (!engine_step[0] && !engine_empty) : (launch && !head_empty));

  // The rank and direction of the next slot are registered a cycle early, to keep them
  // off the start of the selection path.
  always_comb begin
    if (engine_busy && engine_step != 3'd7) begin
      slot_rank_next = engine_rank;
      slot_write_next = engine_write;
    end else if (head_valid) begin
      slot_rank_next = head_rank;
      slot_write_next = head_write;
    end else begin
      slot_rank_next = arrival_rank_next;
      slot_write_next = arrival_write_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_rank <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      slot_rank <= slot_rank_next;
      slot_write <= slot_write_next;
    end
  end

  // BANK TRACKERS AND RANK TIMERS

  logic         decision_valid;
  logic         decision_write;
  logic         decision_rank;
  logic [BANK_W-1:0]  decision_bank;
  logic [WSLOT_W-1:0] decision_wslot;
  logic [7:0]   decision_winner;

  logic         cas_event;
  logic         cas_event_auto;
  logic         cas_event_write;
  logic         cas_event_rank;
  logic [BANK_W-1:0] cas_event_bank;
  logic [1:0]   cas_event_phase;

  logic [15:0]  activate_onehot;
  logic [15:0]  tracker_ready;
  logic [15:0]  tracker_idle;
  logic [1:0]   rank_act_ready;
  logic [1:0]   rank_act_ok;
  logic [1:0]   rank_read_ok;
  logic [1:0]   refresh_request;
  logic [1:0]   refresh_allowed;
  logic [1:0]   refresh_issue;
  logic [1:0]   refresh_done;
  logic [1:0]   zqcs_due;
  logic [1:0]   zqcs_send;
  logic         zqcs_issue;
  logic         zqcs_rank;
  logic         zqcs_window;
  logic [1:0]   rank_busy;
  logic [1:0]   rank_head_launch;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic bank_cas;

    assign activate_onehot[b] = decision_valid && ({decision_rank, decision_bank} == 4'(b));
    assign bank_cas = cas_event && ({cas_event_rank, cas_event_bank} == 4'(b));

    ddrc_bank_tracker u_tracker (
      .clk             (clk),
      .rst_n           (rst_n),
      .trcd            (cfg.trcd),
      .tras            (cfg.tras),
      .trc             (cfg.trc),
      .trp             (cfg.trp),
      .read_precharge  (read_precharge),
      .write_precharge (write_precharge),
      .activate        (activate_onehot[b]),
      .cas             (bank_cas),
      .cas_auto        (cas_event_auto),
      .cas_write       (cas_event_write),
      .cas_phase       (cas_event_phase),
      .ready           (tracker_ready[b]),
      .idle            (tracker_idle[b])
    );
  end

  for (genvar r = 0; r < 2; r++) begin : g_rank
    assign rank_head_launch[r] = launch && (head_rank == 1'(r));

    ddrc_rank_timer u_timer (
      .clk             (clk),
      .rst_n           (rst_n),
      .run             (running),
      .trrd            (cfg.trrd),
      .tfaw            (cfg.tfaw),
      .trfc            (cfg.trfc),
      .trefi_cycles    (cfg.trefi_cycles),
      .zqcs_refreshes  (cfg.zqcs_refreshes),
      .write_to_read   (write_to_read),
      .read_head_time  (read_head_time),
      .activate        (decision_valid && (decision_rank == 1'(r))),
      .write_line      (decision_valid && decision_write && (decision_rank == 1'(r))),
      .head_launch     (rank_head_launch[r]),
      .banks_idle      (&tracker_idle[r*8 +: 8]),
      .refresh_issue   (refresh_issue[r]),
      .zqcs_issue      (zqcs_send[r]),
      .act_ready       (rank_act_ready[r]),
      .act_ok          (rank_act_ok[r]),
      .read_ok         (rank_read_ok[r]),
      .refresh_due     (refresh_due[r]),
      .refresh_request (refresh_request[r]),
      .refresh_done    (refresh_done[r]),
      .zqcs_due        (zqcs_due[r]),
      .busy            (rank_busy[r])
    );
  end

  // A rank with a ZQCS due sends no further REF before it, and no REF goes out with the
  // ZQCS or inside its window.
  for (genvar r = 0; r < 2; r++) begin : g_refresh_allowed
    assign refresh_allowed[r] = refresh_request[r] && !zqcs_due[r] && !zqcs_issue && !zqcs_window;
  end

  assign refresh_issue[0] = refresh_allowed[0] && !initialising;
  assign refresh_issue[1] = refresh_allowed[1] && !refresh_allowed[0] && !initialising;

  // BANK-READY VECTOR
  // The bank in the decision register has its ACT in the command register now, which
  // the trackers count only from the next cycle, so it is masked here. Only the banks
  // of the next slot's rank are kept, with and without the urgent reservations.
  logic [ENTRIES-1:0] grant_q;
  logic [15:0]        vector_next;
  logic [15:0]        reserved_next;
  logic [7:0]         ready_urgent;
  logic [7:0]         ready_normal;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      vector_next[b] = tracker_ready[b] && rank_act_ready[b / 8] && !activate_onehot[b];
    end
    // A read reserves its bank only while a return line can be reserved for it.
    // Otherwise a full return buffer would hold writes off the same banks.
    reserved_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_ready[e] && entry_urgent[e] && !grant_q[e] && (entry_write[e] || ret_space)) begin
        reserved_next = reserved_next | (16'd1 << {entry_rank[e], entry_bank[e]});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_urgent <= '0;
      ready_normal <= '0;
    end else if (slot_rank_next) begin
      ready_urgent <= vector_next[15:8];
      ready_normal <= vector_next[15:8] & ~reserved_next[15:8];
    end else begin
      ready_urgent <= vector_next[7:0];
      ready_normal <= vector_next[7:0] & ~reserved_next[7:0];
    end
  end

  // BUNDLE OVERLAP CHECK
  // Each decided line loads the earliest RD and WR CAS time per rank, counted in the
  // trackers' time base from the line's ACT to its second CAS plus the bus rule.

  logic [1:0][6:0] read_allowed;
  logic [1:0][6:0] write_allowed;
  logic [1:0][6:0] read_load;
  logic [1:0][6:0] write_load;
  logic [1:0][6:0] read_step;
  logic [1:0][6:0] write_step;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_load[r] = '0;
      write_load[r] = '0;
      if (decision_valid && decision_write) begin
        read_load[r] = (decision_rank == 1'(r)) ? 7'd0 : read_after_write_other;
        write_load[r] = (decision_rank == 1'(r)) ? write_after_write_same : write_after_write_other;
      end else if (decision_valid) begin
        read_load[r] = (decision_rank == 1'(r)) ? read_after_read_same : read_after_read_other;
        write_load[r] = write_after_read;
      end
      read_step[r] = (read_allowed[r] > 7'd4) ? read_allowed[r] - 7'd4 : '0;
      write_step[r] = (write_allowed[r] > 7'd4) ? write_allowed[r] - 7'd4 : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_allowed <= '0;
      write_allowed <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        read_allowed[r] <= (read_load[r] > read_step[r]) ? read_load[r] : read_step[r];
        write_allowed[r] <= (write_load[r] > write_step[r]) ? write_load[r] : write_step[r];
      end
    end
  end

  // The head's ACT is 4 tCK after the time base, its first CAS a CAS offset later.
  always_comb begin
    if (head_write) begin
      head_ok = rank_act_ok[head_rank] && (write_allowed[head_rank] <= write_head_time);
    end else begin
      head_ok = rank_act_ok[head_rank] && (read_allowed[head_rank] <= read_head_time) && rank_read_ok[head_rank];
    end
  end

  // SLOT SELECTION

  logic [ENTRIES-1:0]               candidate;
  logic [ENTRIES-1:0]               first;
  logic [ENTRIES-1:0]               seen;
  logic [REQUESTERS-1:0]            has_entry;
  logic [REQUESTERS-1:0]            has_urgent;
  logic [REQUESTERS-1:0][ROW_W-1:0]   requester_row;
  logic [REQUESTERS-1:0][BANK_W-1:0]  requester_bank;
  logic [REQUESTERS-1:0][WSLOT_W-1:0] requester_wslot;
  logic [3:0][REQUESTERS-1:0]       kind_urgent;  // by {rank, write}, an urgent ready entry of that kind
  logic [3:0][REQUESTERS-1:0][AGE_W-1:0] kind_age;
  logic [3:0][REQUESTERS-1:0]       critical_next;
  logic [3:0][REQUESTERS-1:0]       critical;     // by {rank, write}, holder of the oldest urgent ready entry
  logic [REQUESTERS-1:0]            critical_hit;
  logic [REQUESTERS-1:0]            slot_mask;
  logic [REQUESTERS-1:0]            rotated;
  logic [REQUESTERS-1:0]            rotated_urgent;
  logic [REQUESTERS-1:0]            winner_any;
  logic [REQUESTERS-1:0]            winner_urgent;
  logic [REQUESTERS-1:0]            winner;
  logic [3:0][REQUESTERS-1:0]       rr_mask;      // by {rank, write}, requesters after the last winner
  logic                             decide;
  logic [ROW_W-1:0]                 chosen_row;
  logic [BANK_W-1:0]                chosen_bank;
  logic [WSLOT_W-1:0]               chosen_wslot;
  logic [ENTRIES-1:0]               grant_next;

  function automatic logic [REQUESTERS-1:0] lowest(input logic [REQUESTERS-1:0] bits);
    logic [REQUESTERS-1:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < REQUESTERS; k++) begin
      below[k] = below[k-1] | bits[k-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [REQUESTERS-1:0] above(input logic [REQUESTERS-1:0] onehot);
    logic [REQUESTERS-1:0] mask;
    mask[0] = 1'b0;
    for (int k = 1; k < REQUESTERS; k++) begin
      mask[k] = mask[k-1] | onehot[k-1];
    end
    return mask;
  endfunction

  function automatic logic [2:0] encode(input logic [REQUESTERS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      if (onehot[k]) begin
        index = index | 3'(k);
      end
    end
    return index;
  endfunction

  // CANDIDATES
  logic [ENTRIES-1:0] bank_ok;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      bank_ok[e] = entry_urgent[e] ? ready_urgent[entry_bank[e]] : ready_normal[entry_bank[e]];
      candidate[e] = entry_ready[e] && (entry_rank[e] == slot_rank) && (entry_write[e] == slot_write) && bank_ok[e];
    end
  end

  // OLDEST FIRST INSIDE A REQUESTER
  // Entries of a requester are kept in age order, so the lowest candidate is also the
  // urgent one whenever the requester has one.
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      has_entry[i] = 1'b0;
      has_urgent[i] = 1'b0;
      requester_row[i] = '0;
      requester_bank[i] = '0;
      requester_wslot[i] = '0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        seen[i*QUEUE_DEPTH+j] = has_entry[i];
        first[i*QUEUE_DEPTH+j] = candidate[i*QUEUE_DEPTH+j] && !seen[i*QUEUE_DEPTH+j];
        has_entry[i] = has_entry[i] || candidate[i*QUEUE_DEPTH+j];
        has_urgent[i] = has_urgent[i] || (candidate[i*QUEUE_DEPTH+j] && entry_urgent[i*QUEUE_DEPTH+j]);
        requester_row[i] = requester_row[i] | (entry_row[i*QUEUE_DEPTH+j] & {15{first[i*QUEUE_DEPTH+j]}});
        requester_bank[i] = requester_bank[i] | (entry_bank[i*QUEUE_DEPTH+j] & {3{first[i*QUEUE_DEPTH+j]}});
        requester_wslot[i] = requester_wslot[i] | (entry_wslot[i*QUEUE_DEPTH+j] & {7{first[i*QUEUE_DEPTH+j]}});
      end
    end
  end

  // CRITICAL REQUESTERS
  // For each rank and direction, the requester that holds the oldest urgent ready entry is found
  // from the registers and kept in a register, off the slot decision. It wins every slot of its
  // kind in which it has an urgent candidate. Its oldest entry is then granted at the first slot
  // of the bundle at which that entry's bank is ready, so each bundle grants an entry at least as
  // old as any waiting urgent entry. Ties go to the lowest requester. The register lags a grant
  // by one cycle, which can give the same requester the next slot of that bundle too.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < REQUESTERS; i++) begin
        kind_urgent[k][i] = 1'b0;
        kind_age[k][i] = '0;
        for (int j = QUEUE_DEPTH - 1; j >= 0; j--) begin
          if (entry_ready[i*QUEUE_DEPTH+j] && entry_urgent[i*QUEUE_DEPTH+j] && !grant_q[i*QUEUE_DEPTH+j]
              && {entry_rank[i*QUEUE_DEPTH+j], entry_write[i*QUEUE_DEPTH+j]} == 2'(k)) begin
            kind_urgent[k][i] = 1'b1;
            kind_age[k][i] = entry_age[i*QUEUE_DEPTH+j];
          end
        end
      end
      for (int i = 0; i < REQUESTERS; i++) begin
        critical_next[k][i] = kind_urgent[k][i];
        for (int m = 0; m < REQUESTERS; m++) begin
          if (m != i && kind_urgent[k][m]
              && (kind_age[k][m] > kind_age[k][i] || (m < i && kind_age[k][m] == kind_age[k][i]))) begin
            critical_next[k][i] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      critical <= '0;
    end else begin
      critical <= critical_next;
    end
  end

  // ROUND ROBIN PER RANK AND DIRECTION
  // Urgent and plain requests are arbitrated side by side and picked at the end, after the
  // critical requester.
  always_comb begin
    slot_mask = rr_mask[{slot_rank, slot_write}];
    rotated = has_entry & slot_mask;
    rotated_urgent = has_urgent & slot_mask;
    critical_hit = critical[{slot_rank, slot_write}] & has_urgent;
    winner_any = (|rotated) ? lowest(rotated) : lowest(has_entry);
    winner_urgent = (|rotated_urgent) ? lowest(rotated_urgent) : lowest(has_urgent);
    winner = (|critical_hit) ? critical_hit : (|has_urgent) ? winner_urgent : winner_any;
    decide = slot_go && (|has_entry) && (slot_write || ret_space);
  end

  // ONE-HOT MUX OF THE CHOSEN ENTRY
  always_comb begin
    chosen_row = '0;
    chosen_bank = '0;
    chosen_wslot = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      chosen_row = chosen_row | (requester_row[i] & {15{winner[i]}});
      chosen_bank = chosen_bank | (requester_bank[i] & {3{winner[i]}});
      chosen_wslot = chosen_wslot | (requester_wslot[i] & {7{winner[i]}});
    end
    for (int e = 0; e < ENTRIES; e++) begin
      grant_next[e] = decide && winner[e / QUEUE_DEPTH] && first[e];
    end
  end

  // DECISION REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
      decision_valid <= 1'b0;
      decision_write <= 1'b0;
      decision_rank <= 1'b0;
      decision_bank <= '0;
      decision_wslot <= '0;
      decision_winner <= '0;
    end else begin
      grant_q <= grant_next;
      decision_valid <= decide;
      decision_write <= slot_write;
      decision_rank <= slot_rank;
      decision_bank <= chosen_bank;
      decision_wslot <= chosen_wslot;
      decision_winner <= winner;
    end
  end

  assign grant = grant_q;
  assign grant_valid = decision_valid;

  // Column and tag are taken from the queue in the grant cycle, while the entry is
  // still held by the intake.
  logic [COL_W-1:0] granted_col;
  logic [TAG_W-1:0] granted_tag;

  always_comb begin
    granted_col = '0;
    granted_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      granted_col = granted_col | (entry_col[e] & {6{grant_q[e]}});
      granted_tag = granted_tag | (entry_tag[e] & {4{grant_q[e]}});
    end
  end

  // ROUND-ROBIN POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_mask <= '0;
    end else if (decision_valid) begin
      rr_mask[{decision_rank, decision_write}] <= above(decision_winner);
    end
  end

  // LINE PIPELINE
  // Stage k holds the line decided k cycles ago, stage 1 being the decision register.

  line_t       line_now;
  line_t [7:2] line_q;
  line_t [7:0] line;                    // stage 0 left empty, kept off the decision path
  line_t [7:0] burst_line;              // stage 0 is the decision, for wr_burst only

  always_comb begin
    line[0] = '0;
    line[1].valid = decision_valid;
    line[1].write = decision_write;
    line[1].rank = decision_rank;
    line[1].bank = decision_bank;
    line[1].col = granted_col;
    line[1].wslot = decision_wslot;
    for (int k = 2; k < 8; k++) begin
      line[k] = line_q[k];
    end
    line_now.valid = decide;
    line_now.write = slot_write;
    line_now.rank = slot_rank;
    line_now.bank = chosen_bank;
    line_now.col = '0;
    line_now.wslot = chosen_wslot;
    burst_line = line;
    burst_line[0] = line_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else begin
      line_q[2] <= line[1];
      for (int k = 3; k < 8; k++) begin
        line_q[k] <= line_q[k-1];
      end
    end
  end

  // CAS TAPS
  // verilator lint_off UNUSEDSIGNAL
  line_t read_first;
  line_t read_second;
  line_t write_first;
  line_t write_second;
  line_t read_line;
  line_t write_line;
  logic  read_cas_valid;
  logic  read_cas_auto;
  logic  write_cas_valid;
  logic  write_cas_auto;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    read_first = line[read_stage];
    read_second = line[read_stage + 3'd1];
    write_first = line[write_stage];
    write_second = line[write_stage + 3'd1];
    read_cas_valid = (read_first.valid && !read_first.write) || (read_second.valid && !read_second.write);
    read_cas_auto = !(read_first.valid && !read_first.write);
    read_line = read_cas_auto ? read_second : read_first;
    write_cas_valid = (write_first.valid && write_first.write) || (write_second.valid && write_second.write);
    write_cas_auto = !(write_first.valid && write_first.write);
    write_line = write_cas_auto ? write_second : write_first;
  end

  // DATA ENABLE TAPS
  // verilator lint_off UNUSEDSIGNAL
  line_t rddata_first;
  line_t rddata_second;
  line_t burst_first;
  line_t burst_second;
  // verilator lint_on UNUSEDSIGNAL
  logic  rddata_next;
  logic  burst_first_valid;
  logic  burst_second_valid;

  always_comb begin
    rddata_first = line[read_data_stage];
    rddata_second = line[read_data_stage + 3'd1];
    rddata_next = (rddata_first.valid && !rddata_first.write) || (rddata_second.valid && !rddata_second.write);
    burst_first = burst_line[write_burst_stage];
    burst_second = burst_line[write_burst_stage + 3'd1];
    burst_first_valid = burst_first.valid && burst_first.write;
    burst_second_valid = burst_second.valid && burst_second.write;
  end

  // COMMAND GENERATION
  // Phase 0 carries ACT, phase 1 MRS, ZQCL, ZQCS and REF, phases 2 and 3 the CAS commands.

  logic [3:0][14:0] next_address;
  logic [3:0][2:0]  next_bank;
  logic [3:0]       next_ras_n;
  logic [3:0]       next_cas_n;
  logic [3:0]       next_we_n;
  logic [3:0][1:0]  next_cs_n;
  logic [1:0][ODT_W-1:0] odt_pending;
  logic [1:0][ODT_W-1:0] odt_merged;
  logic             cke_on;
  logic             reset_released;

  always_comb begin
    next_address = '0;
    next_bank = '0;
    next_ras_n = '1;
    next_cas_n = '1;
    next_we_n = '1;
    next_cs_n = '1;

    // ACT
    if (decide) begin
      next_cs_n[0] = slot_rank ? 2'b01 : 2'b10;
      next_ras_n[0] = 1'b0;
      next_bank[0] = chosen_bank;
      next_address[0] = chosen_row;
    end

    // MRS, ZQCL, REF
    if (mode_issue) begin
      next_cs_n[1] = 2'b00;
      next_ras_n[1] = 1'b0;
      next_cas_n[1] = 1'b0;
      next_we_n[1] = 1'b0;
      next_bank[1] = mode_bank;
      next_address[1] = mode_value;
    end else if (zq_issue) begin
      next_cs_n[1] = 2'b00;
      next_we_n[1] = 1'b0;
      next_address[1] = mode_value;
    end else if (zqcs_issue) begin
      next_cs_n[1] = zqcs_rank ? 2'b01 : 2'b10;
      next_we_n[1] = 1'b0;
    end else if (|refresh_issue) begin
      next_cs_n[1] = refresh_issue[0] ? 2'b10 : 2'b01;
      next_ras_n[1] = 1'b0;
      next_cas_n[1] = 1'b0;
    end

    // RD, RDA, WR, WRA with A10 on the second burst
    for (int p = 2; p < 4; p++) begin
      if (read_cas_valid && read_phase == 2'(p)) begin
        next_cs_n[p] = read_line.rank ? 2'b01 : 2'b10;
        next_cas_n[p] = 1'b0;
        next_bank[p] = read_line.bank;
        next_address[p] = {4'b0000, read_cas_auto, read_line.col, read_cas_auto, 3'b000};
      end else if (write_cas_valid && write_phase == 2'(p)) begin
        next_cs_n[p] = write_line.rank ? 2'b01 : 2'b10;
        next_cas_n[p] = 1'b0;
        next_we_n[p] = 1'b0;
        next_bank[p] = write_line.bank;
        next_address[p] = {4'b0000, write_cas_auto, write_line.col, write_cas_auto, 3'b000};
      end
    end

    // ODT
    for (int r = 0; r < 2; r++) begin
      odt_merged[r] = odt_pending[r];
      if (write_cas_valid && write_line.rank == 1'(r)) begin
        odt_merged[r] = odt_merged[r] | odt_window;
      end
    end
  end

  assign cke_on = (init_state == INIT_TXPR) || (init_state == INIT_MODE) || (init_state == INIT_ZQ) || (init_state == INIT_DONE);
  assign reset_released = cke_on || (init_state == INIT_CKE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_address <= '0;
      cmd_bank <= '0;
      cmd_ras_n <= '1;
      cmd_cas_n <= '1;
      cmd_we_n <= '1;
      cmd_cs_n <= '1;
      cmd_cke <= '0;
      cmd_odt <= '0;
      cmd_reset_n <= '0;
      cmd_rddata_en <= '0;
      cmd_init_start <= 1'b0;
      odt_pending <= '0;
    end else begin
      cmd_address <= next_address;
      cmd_bank <= next_bank;
      cmd_ras_n <= next_ras_n;
      cmd_cas_n <= next_cas_n;
      cmd_we_n <= next_we_n;
      cmd_cs_n <= next_cs_n;
      cmd_cke <= {4{{2{cke_on}}}};
      cmd_reset_n <= {4{reset_released}};
      cmd_rddata_en <= {4{rddata_next}};
      cmd_init_start <= cfg.enable && (init_state == INIT_PHY);
      for (int p = 0; p < 4; p++) begin
        cmd_odt[p] <= {odt_merged[1][p], odt_merged[0][p]};
      end
      for (int r = 0; r < 2; r++) begin
        odt_pending[r] <= odt_merged[r] >> 4;
      end
    end
  end

  // CAS EVENTS FOR THE TRACKERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cas_event <= 1'b0;
      cas_event_auto <= 1'b0;
      cas_event_write <= 1'b0;
      cas_event_rank <= 1'b0;
      cas_event_bank <= '0;
      cas_event_phase <= '0;
    end else begin
      cas_event <= read_cas_valid || write_cas_valid;
      cas_event_write <= !read_cas_valid;
      if (read_cas_valid) begin
        cas_event_auto <= read_cas_auto;
        cas_event_rank <= read_line.rank;
        cas_event_bank <= read_line.bank;
        cas_event_phase <= read_phase;
      end else begin
        cas_event_auto <= write_cas_auto;
        cas_event_rank <= write_line.rank;
        cas_event_bank <= write_line.bank;
        cas_event_phase <= write_phase;
      end
    end
  end

  // DATA PATH STROBES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_reserve <= 1'b0;
      rd_reserve_id <= '0;
      rd_reserve_tag <= '0;
      rd_burst <= 1'b0;
      rd_burst_rank <= 1'b0;
      wr_burst <= 1'b0;
      wr_burst_slot <= '0;
      wr_burst_beat <= 1'b0;
    end else begin
      rd_reserve <= decision_valid && !decision_write;
      rd_reserve_id <= encode(decision_winner);
      rd_reserve_tag <= granted_tag;
      rd_burst <= read_cas_valid;
      rd_burst_rank <= read_line.rank;
      wr_burst <= burst_first_valid || burst_second_valid;
      wr_burst_slot <= burst_first_valid ? burst_first.wslot : burst_second.wslot;
      wr_burst_beat <= !burst_first_valid;
    end
  end

  // LINES IN FLIGHT

  logic lines_busy;

  always_comb begin
    lines_busy = decision_valid || rd_burst || wr_burst || cas_event || (|cmd_rddata_en) || (|odt_pending);
    for (int k = 2; k < 8; k++) begin
      lines_busy = lines_busy || line_q[k].valid;
    end
  end

  // ZQ CALIBRATION
  // Heads of both ranks stay empty from the REF that makes a ZQCS due, so the channel
  // drains while the rank runs out its tRFC. Rank 0 goes first when both are due.

  logic [4:0] zqcs_left;
  logic       channel_idle;
  logic [7:0] zqcs_rank_idle;

  assign zqcs_rank = !zqcs_due[0];
  assign zqcs_rank_idle = zqcs_rank ? tracker_idle[15:8] : tracker_idle[7:0];
  assign zqcs_window = zqcs_left != '0;
  assign zqcs_hold = (|zqcs_due) || zqcs_window;
  assign channel_idle = !lines_busy && !(engine_busy && !engine_empty) && ret_idle && wb_idle;
  assign zqcs_issue = running && (|zqcs_due) && !zqcs_window && refresh_done[zqcs_rank] && (&zqcs_rank_idle) && channel_idle;

  for (genvar r = 0; r < 2; r++) begin : g_zqcs_send
    assign zqcs_send[r] = zqcs_issue && (zqcs_rank == 1'(r));
  end

  // The window counts composed cycles, so the last blocked command reaches the pins
  // tzqcs_cycles cycles after the ZQCS.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zqcs_left <= '0;
    end else if (!running) begin
      zqcs_left <= '0;
    end else if (zqcs_issue) begin
      zqcs_left <= (cfg.tzqcs_cycles == '0) ? 5'd1 : cfg.tzqcs_cycles;
    end else if (zqcs_window) begin
      zqcs_left <= zqcs_left - 5'd1;
    end
  end

  // STATUS AND LOAD WINDOW

  logic load_pending_q;
  logic quiet;
  logic apply_next;

  always_comb begin
    quiet = !lines_busy && !engine_busy && !head_pending && (&tracker_idle) && !(|rank_busy) && !zqcs_window && ret_idle && wb_idle;
    apply_next = cfg_load_pending && load_pending_q;
    if (initialising) begin
      apply_next = apply_next && cfg.enable;
    end else if (!cfg.enable) begin
      apply_next = apply_next && quiet;
    end else begin
      apply_next = apply_next && running && quiet && load_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending_q <= 1'b0;
      cfg_apply_ok <= 1'b0;
      settle <= 1'b0;
      overlap_error <= 1'b0;
    end else begin
      load_pending_q <= cfg_load_pending;
      cfg_apply_ok <= apply_next;
      settle <= cfg_apply_ok;
      if (head_delay || head_drop) begin
        overlap_error <= 1'b1;
      end else if (cfg_applied && cfg.clear_status) begin
        overlap_error <= 1'b0;
      end
    end
  end

  // CHECKS
  // Checks start one cycle after reset, so four-state simulation does not report the
  // unknown state before the first reset.

  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(decide && decision_valid));
      assert (!(read_cas_valid && write_cas_valid));
      assert (!(read_first.valid && !read_first.write && read_second.valid && !read_second.write));
      assert (!(write_first.valid && write_first.write && write_second.valid && write_second.write));
      assert (!(burst_first_valid && burst_second_valid));
      assert (!(read_cas_valid && read_phase < 2'd2));
      assert (!(write_cas_valid && write_phase < 2'd2));
      assert (!((mode_issue || zq_issue) && (|refresh_issue)));
      assert (!((mode_issue || zq_issue) && decide));
      assert (!((mode_issue || zq_issue || (|refresh_issue)) && zqcs_issue));
      assert (!((zqcs_issue || zqcs_window) && decide));
      assert (!(zqcs_window && (|refresh_issue)));
      assert (!(decide && !running));
      assert (!(slot_go && slot_rank != (engine_busy ? engine_rank : head_rank)));
      assert (!(slot_go && slot_write != (engine_busy ? engine_write : head_write)));
      for (int k = 0; k < 4; k++) begin
        assert ((critical[k] & (critical[k] - 1'b1)) == '0);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_grant_check
    always_ff @(posedge clk) begin
      if (checking) begin
        assert (!(grant_next[e] && !candidate[e]));
        assert (!(grant_next[e] && !entry_ready[e]));
      end
    end
  end

endmodule
