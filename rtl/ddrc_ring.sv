// Register ring with its ring_clk shadow and the ctl_clk working copy.
module ddrc_ring
  import ddrc_pkg::*;
(
  // RING SIDE
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_out,

  // CTL SIDE
  input  logic ctl_clk,
  input  logic ctl_rst_n,
  input  logic scan_en,
  output cfg_t cfg,
  output logic cfg_reload_busy,
  output logic cfg_load_pending,
  input  logic cfg_apply_ok,
  output logic cfg_applied,
  input  logic init_done,
  input  logic overlap_error,
  input  logic wd_error
);

  localparam int CHAIN_W = CFG_W + STATUS_W;

  // CROSSING SIGNALS
  logic       request;           // ring_clk
  logic       acknowledge;       // ctl_clk
  logic       reload_request;    // ctl_clk, same flop as cfg_reload_busy
  logic [3:0] status_ctl;        // ctl_clk: wd_error, load_error, overlap_error, init_done
  cfg_t       payload;           // ring_clk, no reset

  // RING SIDE SYNCHRONIZERS
  // These three have no reset so that a ring reset alone neither hides the
  // real acknowledge level nor shows stale status in the first capture after
  // release. The reset synchronizer's two release edges flush them.
  logic       acknowledge_ring;
  logic       reload_ring;
  logic [3:0] status_ring;

  ddrc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  ddrc_sync u_reload_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (reload_request),
    .q     (reload_ring)
  );

  ddrc_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (status_ctl),
    .q     (status_ring)
  );

  // SERIAL CHAIN
  logic               chain_load;
  logic               chain_clk;
  logic [CHAIN_W-1:0] chain;
  logic [CHAIN_W-1:0] chain_next;
  status_t            status_read;
  cfg_t               shadow;

  assign chain_load = ring_shift | ring_capture;

  always_comb begin
    status_read = '0;
    status_read.wd_error = status_ring[3];
    status_read.load_error = status_ring[2];
    status_read.overlap_error = status_ring[1];
    status_read.init_done = status_ring[0];
  end

  assign chain_next = ring_capture ? {shadow, status_read} : {ring_in, chain[CHAIN_W-1:1]};

  ddrc_clock_gate u_chain_gate (
    .clk         (ring_clk),
    .enable      (chain_load),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain <= {CFG_RESET, STATUS_W'(0)};
    end else begin
      chain <= chain_next;
    end
  end

  assign ring_out = chain[0];

  // SHADOW
  logic shadow_clk;

  ddrc_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (ring_update),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow <= CFG_RESET;
    end else begin
      shadow <= chain[CHAIN_W-1:STATUS_W];
    end
  end

  // TRANSFER START
  // An update that arrives during a transfer is kept in send_pending and
  // sent when the handshake has returned to idle. busy is set in ring reset,
  // so every term of start falls as the reset asserts and none rises. A
  // reload still asked for by the ctl side starts once busy clears after
  // release.
  logic busy;
  logic send_pending;
  logic start;

  assign start = ~busy & ~acknowledge_ring & (send_pending | reload_ring);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_pending <= 1'b0;
    end else if (ring_update) begin
      send_pending <= 1'b1;
    end else if (start) begin
      send_pending <= 1'b0;
    end
  end

  // RING HANDSHAKE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      busy <= 1'b1;
    end else if (start) begin
      request <= 1'b1;
      busy <= 1'b1;
    end else if (request && acknowledge_ring) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_ring) begin
      busy <= 1'b0;
    end
  end

  // PAYLOAD
  // The payload has no reset and loads only on start, when request and the
  // synchronised acknowledge are both low and the ring side is out of reset.
  // The gate stays shut from the edge at which a ring reset asserts, because
  // the ctl side can still apply the payload while it sees the dropped request.
  logic payload_clk;

  ddrc_clock_gate u_payload_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= shadow;
  end

  // CTL SIDE HANDSHAKE
  logic request_ctl;
  logic apply;

  ddrc_sync u_request_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (request),
    .q     (request_ctl)
  );

  assign cfg_load_pending = request_ctl & ~acknowledge;
  assign apply = cfg_load_pending & cfg_apply_ok;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      acknowledge <= 1'b0;
    end else if (apply) begin
      acknowledge <= 1'b1;
    end else if (!request_ctl) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg_applied <= 1'b0;
    end else begin
      cfg_applied <= apply;
    end
  end

  // Reset value 1: every ctl reset asks the ring side for its shadow again.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      reload_request <= 1'b1;
    end else if (apply) begin
      reload_request <= 1'b0;
    end
  end

  assign cfg_reload_busy = reload_request;

  // MODE FIELDS
  // Fields that the DRAM mode registers or the PHY also hold change only
  // while the working enable is 0. A load that would change them while
  // enabled keeps the old values and sets load_error.
  logic mode_change;
  logic mode_reject;
  cfg_t cfg_mode;

  // rd_align 3 acts as 2, as in the retimer
  function automatic logic [1:0] align_cycles(input logic [1:0] value);
    return (value == 2'd3) ? 2'd2 : value;
  endfunction

  assign mode_change = (payload.cl != cfg.cl)
                     | (payload.cwl != cfg.cwl)
                     | (payload.al != cfg.al)
                     | (payload.twr != cfg.twr)
                     | (payload.trddata_en != cfg.trddata_en)
                     | (payload.tphy_wrlat != cfg.tphy_wrlat)
                     | (align_cycles(payload.rd_align0) != align_cycles(cfg.rd_align0))
                     | (align_cycles(payload.rd_align1) != align_cycles(cfg.rd_align1))
                     | (payload.mr0 != cfg.mr0)
                     | (payload.mr1 != cfg.mr1)
                     | (payload.mr2 != cfg.mr2)
                     | (payload.mr3 != cfg.mr3);

  assign mode_reject = cfg.enable & mode_change;

  always_comb begin
    cfg_mode = payload;
    if (cfg.enable) begin
      cfg_mode.cl = cfg.cl;
      cfg_mode.cwl = cfg.cwl;
      cfg_mode.al = cfg.al;
      cfg_mode.twr = cfg.twr;
      cfg_mode.trddata_en = cfg.trddata_en;
      cfg_mode.tphy_wrlat = cfg.tphy_wrlat;
      cfg_mode.rd_align0 = cfg.rd_align0;
      cfg_mode.rd_align1 = cfg.rd_align1;
      cfg_mode.mr0 = cfg.mr0;
      cfg_mode.mr1 = cfg.mr1;
      cfg_mode.mr2 = cfg.mr2;
      cfg_mode.mr3 = cfg.mr3;
    end
  end

  // SLOT TABLE JUDGE
  // The payload is stable while the load is pending, and the load applies at the
  // earliest in its third pending cycle, so two register stages fit in front of it.
  // The judge takes every bundle as full and checks each bundle against the one that
  // follows it in start order, with the timing that the load leaves in place.
  logic [5:0]          judge_frame;
  bundle_t [3:0]       judge_bundle;
  logic [5:0]          judge_read_sum;     // RD offset from the ACT plus RL, tCK
  logic [5:0]          judge_write_sum;    // WR offset from the ACT plus WL
  logic [4:0]          judge_rl;
  logic [3:0]          judge_twtr;
  logic [4:0]          judge_act;          // same-rank spacing from tRRD and tFAW, cycles
  logic [1:0][1:0]     judge_align;        // rd_align by rank

  logic [4:0]          rl_now;
  logic [4:0]          wl_now;
  logic [1:0]          read_pad;
  logic [1:0]          write_pad;
  logic [4:0]          trrd_cycles;
  logic [4:0]          tfaw_cycles;

  always_comb begin
    rl_now = {1'b0, cfg_mode.cl} + {1'b0, cfg_mode.al};
    wl_now = {1'b0, cfg_mode.cwl} + {1'b0, cfg_mode.al};
    read_pad = 2'd0 - 2'(cfg_mode.trcd + rl_now[3:0]);
    write_pad = 2'd0 - 2'(cfg_mode.trcd + wl_now[3:0]);
    trrd_cycles = 5'(({2'b00, cfg_mode.trrd} + 6'd27) >> 2);
    tfaw_cycles = 5'(({1'b0, cfg_mode.tfaw} + 7'd3) >> 2);
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      judge_frame <= '0;
      judge_bundle <= '0;
      judge_read_sum <= '0;
      judge_write_sum <= '0;
      judge_rl <= '0;
      judge_twtr <= '0;
      judge_act <= '0;
      judge_align <= '0;
    end else begin
      judge_frame <= cfg_mode.frame_cycles;
      judge_bundle <= cfg_mode.bundle;
      judge_read_sum <= {2'b00, cfg_mode.trcd} + {4'b0000, read_pad} + {1'b0, rl_now};
      judge_write_sum <= {2'b00, cfg_mode.trcd} + {4'b0000, write_pad} + {1'b0, wl_now};
      judge_rl <= rl_now;
      judge_twtr <= cfg_mode.twtr;
      judge_act <= (trrd_cycles > tfaw_cycles) ? trrd_cycles : tfaw_cycles;
      judge_align <= {align_cycles(cfg_mode.rd_align1), align_cycles(cfg_mode.rd_align0)};
    end
  end

  // Second stage: head distances and the spacing that each pair needs. A bus rule
  // that ends v tCK after the head's own CAS time needs 8 + ceil(v / 4) cycles, or 8
  // for v <= 0, which is the larger of 8 and (v + 35) / 4 rounded down.
  logic signed [8:0]   bus_skew;           // X, (RD offset + RL) - (WR offset + WL)
  logic signed [8:0]   read_write_excess;
  logic signed [8:0]   write_read_excess;
  logic signed [8:0]   write_read_same_excess;
  logic [6:0]          read_write_need;
  logic [6:0]          write_read_need;
  logic [6:0]          write_read_same_need;
  logic [1:0][6:0]     read_read_need;     // by rank of the earlier bundle
  logic [3:0]          kind_seen;
  logic                shape_ok;
  logic [3:0][3:0][6:0] distance;
  logic [3:0][6:0]     next_distance;
  logic [3:0][1:0]     next_kind;

  function automatic logic [6:0] cycles_needed(input logic signed [8:0] excess);
    logic signed [8:0] scaled;
    scaled = (excess + 9'sd35) >>> 2;
    return (scaled > 9'sd8) ? 7'(scaled) : 7'd8;
  endfunction

  always_comb begin
    bus_skew = $signed({3'b000, judge_read_sum}) - $signed({3'b000, judge_write_sum});
    read_write_excess = bus_skew + 9'sd2;
    write_read_excess = 9'sd2 - bus_skew;
    write_read_same_excess = $signed({4'b0000, judge_rl}) + $signed({5'b00000, judge_twtr}) - bus_skew;

    kind_seen = '0;
    shape_ok = 1'b1;
    for (int i = 0; i < 4; i++) begin
      kind_seen[{judge_bundle[i].rank, judge_bundle[i].write}] = 1'b1;
      shape_ok = shape_ok && judge_bundle[i].enable && (judge_bundle[i].start < judge_frame);
    end
    shape_ok = shape_ok && (&kind_seen);

    // Circular distance from bundle i to bundle j, 0 for equal starts
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (judge_bundle[j].start >= judge_bundle[i].start) begin
          distance[i][j] = {1'b0, judge_bundle[j].start} - {1'b0, judge_bundle[i].start};
        end else begin
          distance[i][j] = {1'b0, judge_bundle[j].start} + {1'b0, judge_frame} - {1'b0, judge_bundle[i].start};
        end
      end
    end

    // Next bundle in start order
    for (int i = 0; i < 4; i++) begin
      next_distance[i] = 7'h7f;
      next_kind[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j != i && distance[i][j] < next_distance[i]) begin
          next_distance[i] = distance[i][j];
          next_kind[i] = {judge_bundle[j].rank, judge_bundle[j].write};
        end
      end
    end
  end

  logic [6:0]          read_write_other_q;
  logic [6:0]          read_write_same_q;
  logic [6:0]          write_read_other_q;
  logic [6:0]          write_read_same_q;
  logic [1:0][6:0]     read_read_other_q;
  logic                shape_ok_q;
  logic [3:0][6:0]     next_distance_q;
  logic [3:0][1:0]     next_kind_q;

  always_comb begin
    read_write_need = cycles_needed(read_write_excess);
    write_read_need = cycles_needed(write_read_excess);
    write_read_same_need = cycles_needed(write_read_same_excess);

    // The PHY must return every read burst in a cycle of its own and in enable order.
    // A read bundle on the rank with the shorter PHY latency gets its bursts back
    // sooner by the difference in rd_align, so it must start that much more than
    // 8 cycles after the read bundle before it, and never less than 9.
    for (int r = 0; r < 2; r++) begin
      read_read_need[r] = 7'd8 + {5'b00000, judge_align[1-r]} - {5'b00000, judge_align[r]};
      if (read_read_need[r] < 7'd9) begin
        read_read_need[r] = 7'd9;
      end
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      read_write_other_q <= '0;
      read_write_same_q <= '0;
      write_read_other_q <= '0;
      write_read_same_q <= '0;
      read_read_other_q <= '0;
      shape_ok_q <= 1'b0;
      next_distance_q <= '0;
      next_kind_q <= '0;
    end else begin
      read_write_other_q <= read_write_need;
      read_write_same_q <= (read_write_need > {2'b00, judge_act}) ? read_write_need : {2'b00, judge_act};
      write_read_other_q <= write_read_need;
      write_read_same_q <= (write_read_same_need > {2'b00, judge_act}) ? write_read_same_need : {2'b00, judge_act};
      read_read_other_q <= read_read_need;
      shape_ok_q <= shape_ok;
      next_distance_q <= next_distance;
      next_kind_q <= next_kind;
    end
  end

  // Third step, in the apply cycle
  logic [3:0]          pair_ok;
  logic [3:0][6:0]     pair_need;
  logic                table_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!judge_bundle[i].write && !next_kind_q[i][0]) begin
        pair_need[i] = read_read_other_q[judge_bundle[i].rank];
      end else if (judge_bundle[i].write && next_kind_q[i][0]) begin
        pair_need[i] = 7'd9;
      end else if (!judge_bundle[i].write) begin
        pair_need[i] = (judge_bundle[i].rank == next_kind_q[i][1]) ? read_write_same_q : read_write_other_q;
      end else begin
        pair_need[i] = (judge_bundle[i].rank == next_kind_q[i][1]) ? write_read_same_q : write_read_other_q;
      end
      pair_ok[i] = next_distance_q[i] >= pair_need[i];
    end
    table_ok = shape_ok_q && (&pair_ok);
  end

  // LOADED VALUES
  logic table_reject;
  logic zqcs_reject;
  cfg_t cfg_loaded;

  assign table_reject = !table_ok;
  assign zqcs_reject = payload.zqcs_refreshes == '0;

  always_comb begin
    cfg_loaded = cfg_mode;
    if (table_reject) begin
      cfg_loaded.frame_cycles = cfg.frame_cycles;
      cfg_loaded.bundle = cfg.bundle;
    end
    if (zqcs_reject) begin
      cfg_loaded.zqcs_refreshes = cfg.zqcs_refreshes;
    end
  end

  // WORKING COPY
  // Enable flops rather than a clock gate: the copy changes only at a load and its
  // registers sit beside their users over the whole block, which no gate can drive
  // within the clock slew limit.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg <= CFG_RESET;
    end else if (apply) begin
      cfg <= cfg_loaded;
    end
  end

  // STATUS
  // A reject in the clearing load itself wins, so the error is not lost.
  logic load_error;
  logic init_done_hold;
  logic overlap_error_hold;
  logic wd_error_hold;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      load_error <= 1'b0;
    end else if (apply && (mode_reject || table_reject || zqcs_reject)) begin
      load_error <= 1'b1;
    end else if (apply && payload.clear_status) begin
      load_error <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      init_done_hold <= 1'b0;
      overlap_error_hold <= 1'b0;
      wd_error_hold <= 1'b0;
    end else begin
      init_done_hold <= init_done;
      overlap_error_hold <= overlap_error;
      wd_error_hold <= wd_error;
    end
  end

  assign status_ctl = {wd_error_hold, load_error, overlap_error_hold, init_done_hold};

  // The judge needs two cycles of a stable payload before the apply.
  logic [1:0] pending_age;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      pending_age <= '0;
    end else begin
      pending_age <= {pending_age[0] & cfg_load_pending, cfg_load_pending};
    end
  end

  // ASSERTIONS
  payload_stable_during_request : assert property (
    @(posedge ring_clk) !(request && start)
  );

  no_apply_while_acknowledged : assert property (
    @(posedge ctl_clk) !(acknowledge && apply)
  );

  judge_settled_at_apply : assert property (
    @(posedge ctl_clk) !(apply && !pending_age[1])
  );

  // The ctl side can apply at any edge where it sees the request, so the
  // payload must hold across the cycles on both sides of such an edge.
  // Written without an implication, which Icarus cannot parse.
  payload_stable_while_request_seen : assert property (
    @(posedge ctl_clk) disable iff (!ctl_rst_n)
      !((request_ctl || $past(request_ctl)) && !$stable(payload))
  );

endmodule
