// Open state and activate timing of one DRAM bank with closed-page auto-precharge.
module ddrc_bank_tracker (
  input  logic       clk,
  input  logic       rst_n,

  // TIMING, tCK
  input  logic [3:0] trcd,
  input  logic [4:0] tras,
  input  logic [5:0] trc,
  input  logic [3:0] trp,
  input  logic [6:0] read_precharge,   // RDA phase + AL + tRTP
  input  logic [6:0] write_precharge,  // WRA phase + WL + 4 + tWR

  // COMMANDS IN THE COMMAND REGISTER
  input  logic       activate,
  input  logic       cas,
  input  logic       cas_auto,
  input  logic       cas_write,
  input  logic [1:0] cas_phase,

  // STATUS
  output logic       ready,            // an ACT two cycles after the command register may go out
  output logic       idle              // closed with tRP met, a REF may follow
);

  // Every counter holds the tCK still to run, counted from phase 0 of the DRAM cycle
  // whose commands sit in the sequencer's command register, and steps by 4 per cycle.
  logic       active;
  logic [5:0] rc_left;
  logic [4:0] ras_left;
  logic [3:0] rcd_left;
  logic [6:0] rp_left;

  logic [6:0] precharge_start;
  logic [6:0] precharge_done;

  // AUTO-PRECHARGE
  always_comb begin
    precharge_start = cas_write ? write_precharge : read_precharge;
    if ({2'b00, ras_left} > precharge_start) begin
      precharge_start = {2'b00, ras_left};
    end
    precharge_done = precharge_start + {3'b000, trp};
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rc_left <= '0;
      ras_left <= '0;
      rcd_left <= '0;
      rp_left <= '0;
    end else begin
      if (activate) begin
        active <= 1'b1;
        rc_left <= (trc > 6'd4) ? trc - 6'd4 : '0;
        ras_left <= (tras > 5'd4) ? tras - 5'd4 : '0;
        rcd_left <= (trcd > 4'd4) ? trcd - 4'd4 : '0;
      end else begin
        rc_left <= (rc_left > 6'd4) ? rc_left - 6'd4 : '0;
        ras_left <= (ras_left > 5'd4) ? ras_left - 5'd4 : '0;
        rcd_left <= (rcd_left > 4'd4) ? rcd_left - 4'd4 : '0;
      end

      if (cas && cas_auto) begin
        active <= 1'b0;
        rp_left <= (precharge_done > 7'd4) ? precharge_done - 7'd4 : '0;
      end else begin
        rp_left <= (rp_left > 7'd4) ? rp_left - 7'd4 : '0;
      end
    end
  end

  assign ready = !active && (rc_left <= 6'd8) && (rp_left <= 7'd8);
  assign idle = !active && (rc_left <= 6'd5) && (rp_left <= 7'd5);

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
      assert (!(activate && (active || rc_left != '0 || rp_left != '0)));
      assert (!(cas && !active));
      assert (!(cas && rcd_left > {2'b00, cas_phase}));
    end
  end

endmodule
