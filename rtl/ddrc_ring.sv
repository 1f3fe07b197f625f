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
  input  logic overlap_error
);

  localparam int CHAIN_W = CFG_W + STATUS_W;

  // CROSSING SIGNALS
  logic       request;           // ring_clk
  logic       acknowledge;       // ctl_clk
  logic       reload_request;    // ctl_clk, same flop as cfg_reload_busy
  logic [2:0] status_ctl;        // ctl_clk: load_error, overlap_error, init_done
  cfg_t       payload;           // ring_clk, no reset

  // RING SIDE SYNCHRONIZERS
  // These three have no reset so that a ring reset alone neither hides the
  // real acknowledge level nor shows stale status in the first capture after
  // release. The reset synchronizer's two release edges flush them.
  logic       acknowledge_ring;
  logic       reload_ring;
  logic [2:0] status_ring;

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
    .WIDTH (3)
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
  // sent when the handshake has returned to idle.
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
      busy <= 1'b0;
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
  // synchronised acknowledge are both low. A ring reset therefore cannot
  // change it under a ctl side that still sees the old request.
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
  cfg_t cfg_loaded;

  assign mode_change = (payload.cl != cfg.cl)
                     | (payload.cwl != cfg.cwl)
                     | (payload.al != cfg.al)
                     | (payload.twr != cfg.twr)
                     | (payload.trddata_en != cfg.trddata_en)
                     | (payload.tphy_wrlat != cfg.tphy_wrlat)
                     | (payload.rd_align0 != cfg.rd_align0)
                     | (payload.rd_align1 != cfg.rd_align1)
                     | (payload.mr0 != cfg.mr0)
                     | (payload.mr1 != cfg.mr1)
                     | (payload.mr2 != cfg.mr2)
                     | (payload.mr3 != cfg.mr3);

  assign mode_reject = cfg.enable & mode_change;

  always_comb begin
    cfg_loaded = payload;
    if (cfg.enable) begin
      cfg_loaded.cl = cfg.cl;
      cfg_loaded.cwl = cfg.cwl;
      cfg_loaded.al = cfg.al;
      cfg_loaded.twr = cfg.twr;
      cfg_loaded.trddata_en = cfg.trddata_en;
      cfg_loaded.tphy_wrlat = cfg.tphy_wrlat;
      cfg_loaded.rd_align0 = cfg.rd_align0;
      cfg_loaded.rd_align1 = cfg.rd_align1;
      cfg_loaded.mr0 = cfg.mr0;
      cfg_loaded.mr1 = cfg.mr1;
      cfg_loaded.mr2 = cfg.mr2;
      cfg_loaded.mr3 = cfg.mr3;
    end
  end

  // WORKING COPY
  logic working_clk;

  ddrc_clock_gate u_working_gate (
    .clk         (ctl_clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gclk        (working_clk)
  );

  always_ff @(posedge working_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= cfg_loaded;
    end
  end

  // STATUS
  // A reject in the clearing load itself wins, so the error is not lost.
  logic load_error;
  logic init_done_hold;
  logic overlap_error_hold;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      load_error <= 1'b0;
    end else if (apply && mode_reject) begin
      load_error <= 1'b1;
    end else if (apply && payload.clear_status) begin
      load_error <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      init_done_hold <= 1'b0;
      overlap_error_hold <= 1'b0;
    end else begin
      init_done_hold <= init_done;
      overlap_error_hold <= overlap_error;
    end
  end

  assign status_ctl = {load_error, overlap_error_hold, init_done_hold};

  // ASSERTIONS
  payload_stable_during_request : assert property (
    @(posedge ring_clk) !(request && start)
  );

  no_apply_while_acknowledged : assert property (
    @(posedge ctl_clk) !(acknowledge && apply)
  );

endmodule
