// Activate spacing, write-to-read turnaround, refresh and ZQCS count of one DRAM rank.
module ddrc_rank_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,              // initialised and enabled

  // TIMING
  input  logic [3:0]  trrd,
  input  logic [5:0]  tfaw,
  input  logic [7:0]  trfc,
  input  logic [11:0] trefi_cycles,
  input  logic [15:0] zqcs_refreshes,
  input  logic [6:0]  write_to_read,    // WR CAS offset + WL + 4 + tWTR
  input  logic [6:0]  read_head_time,   // first RD of a bundle head, 4 + RD CAS offset

  // EVENTS
  input  logic        activate,         // ACT of this rank in the command register
  input  logic        write_line,       // write line of this rank in the decision register
  input  logic        head_launch,      // bundle of this rank starts its first slot
  input  logic        banks_idle,
  input  logic        refresh_issue,    // REF composed for the next command register
  input  logic        zqcs_issue,       // ZQCS composed for the next command register

  // STATUS
  output logic        act_ready,
  output logic        act_ok,
  output logic        read_ok,
  output logic        refresh_due,
  output logic        refresh_request,
  output logic        refresh_done,     // tRFC since the last REF has passed
  output logic        zqcs_due,
  output logic        busy
);

  // Counters use the bank tracker's time base: tCK left from phase 0 of the DRAM cycle
  // in the command register, four less each cycle.
  logic [3:0]      rrd_left;
  logic [3:0][5:0] faw_left;            // 0 is the newest ACT
  logic [6:0]      wtr_left;
  logic [8:0]      rfc_left;
  logic [11:0]     interval_left;
  logic [3:0]      owed;
  logic            claim;
  logic [1:0]      claim_age;

  logic            interval_end;
  logic [3:0]      owed_next;
  logic            claim_start;
  logic [6:0]      wtr_step;

  // ACTIVATE SPACING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrd_left <= '0;
      faw_left <= '0;
    end else if (activate) begin
      rrd_left <= (trrd > 4'd4) ? trrd - 4'd4 : '0;
      faw_left[0] <= (tfaw > 6'd4) ? tfaw - 6'd4 : '0;
      for (int i = 1; i < 4; i++) begin
        faw_left[i] <= (faw_left[i-1] > 6'd4) ? faw_left[i-1] - 6'd4 : '0;
      end
    end else begin
      rrd_left <= (rrd_left > 4'd4) ? rrd_left - 4'd4 : '0;
      for (int i = 0; i < 4; i++) begin
        faw_left[i] <= (faw_left[i] > 6'd4) ? faw_left[i] - 6'd4 : '0;
      end
    end
  end

  // An ACT now makes faw_left[2] the fourth-last ACT of the next slot.
  always_comb begin
    if (activate) begin
      act_ready = (trrd <= 4'd8) && (faw_left[2] <= 6'd8);
    end else begin
      act_ready = (rrd_left <= 4'd8) && (faw_left[3] <= 6'd8);
    end
    act_ready = act_ready && !claim && !zqcs_due && (rfc_left <= 9'd8);
  end

  assign act_ok = (rrd_left <= 4'd4) && (faw_left[3] <= 6'd4);

  // WRITE TO READ
  assign wtr_step = (wtr_left > 7'd4) ? wtr_left - 7'd4 : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wtr_left <= '0;
    end else if (write_line && write_to_read > wtr_step) begin
      wtr_left <= write_to_read;
    end else begin
      wtr_left <= wtr_step;
    end
  end

  assign read_ok = wtr_left <= read_head_time;

  // REFRESH INTERVAL
  assign interval_end = run && (interval_left == '0);
  assign owed_next = owed + {3'b000, interval_end && (owed != 4'd8)} - {3'b000, refresh_issue};
  assign claim_start = (head_launch && (owed != '0)) || (owed == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_left <= '0;
      owed <= '0;
      claim <= 1'b0;
      claim_age <= '0;
    end else if (!run) begin
      interval_left <= trefi_cycles - 12'd1;
      owed <= '0;
      claim <= 1'b0;
      claim_age <= '0;
    end else begin
      interval_left <= interval_end ? trefi_cycles - 12'd1 : interval_left - 12'd1;
      owed <= owed_next;
      claim <= (claim || claim_start) && (owed_next != '0);
      if (!claim) begin
        claim_age <= '0;
      end else if (claim_age != 2'd2) begin
        claim_age <= claim_age + 2'd1;
      end
    end
  end

  // REFRESH CYCLE
  // The REF goes out on phase 1 of the cycle after the command register, 5 tCK after the
  // time base, so tRFC is loaded with that offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rfc_left <= '0;
    end else if (refresh_issue) begin
      rfc_left <= {1'b0, trfc} + 9'd1;
    end else begin
      rfc_left <= (rfc_left > 9'd4) ? rfc_left - 9'd4 : '0;
    end
  end

  // The age covers a slot decided just before the claim, whose ACT reaches the bank
  // trackers two cycles later.
  assign refresh_due = claim || (owed != '0);
  assign refresh_done = rfc_left <= 9'd5;
  assign refresh_request = claim && (claim_age == 2'd2) && banks_idle && refresh_done;
  assign busy = claim || (rfc_left != '0) || zqcs_due;

  // ZQCS COUNT
  // A load can lower the limit below the count, so the count saturates and the next
  // REF of the rank is then due at once.
  logic [15:0] refresh_count;
  logic [16:0] refresh_count_next;

  assign refresh_count_next = {1'b0, refresh_count} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= '0;
      zqcs_due <= 1'b0;
    end else if (!run || zqcs_issue) begin
      refresh_count <= '0;
      zqcs_due <= 1'b0;
    end else if (refresh_issue) begin
      if (!refresh_count_next[16]) begin
        refresh_count <= refresh_count_next[15:0];
      end
      if (refresh_count_next >= {1'b0, zqcs_refreshes}) begin
        zqcs_due <= 1'b1;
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
      assert (!(activate && (rrd_left != '0 || faw_left[3] != '0 || rfc_left != '0)));
      assert (!(refresh_issue && !refresh_request));
      assert (!(refresh_issue && zqcs_due));
      assert (!(zqcs_issue && (!zqcs_due || !refresh_done || !banks_idle)));
    end
  end

endmodule
