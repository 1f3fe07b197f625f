// Request intake with per-requester queues, same-line hazard masks and write-data pairing.
module ddrc_intake
  import ddrc_pkg::*;
#(
  parameter int  QUEUE_DEPTH = 4,
  parameter int  AGE_LIMIT = 2,                 // frame starts until an entry is urgent
  parameter int  AGE_SPAN = 82,                 // frames of the longest wait that the fairness bound allows
  parameter int  AGE_W = 7,
  localparam int ENTRIES = REQUESTERS * QUEUE_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            accept_open,

  // REQUEST
  input  logic                            req_valid,
  output logic [REQUESTERS-1:0]           req_ready,
  input  logic                            req_write,
  input  logic [ID_W-1:0]                 req_id,
  input  logic [TAG_W-1:0]                req_tag,
  input  logic [LINE_ADDR_W-1:0]          req_addr,

  // WRITE DATA LINES
  input  logic                            wb_line_valid,
  input  logic [WSLOT_W-1:0]              wb_line_slot,
  output logic                            wb_line_take,

  // QUEUE ENTRIES
  output logic [ENTRIES-1:0]              entry_valid,
  output logic [ENTRIES-1:0]              entry_ready,
  output logic [ENTRIES-1:0]              entry_urgent,
  output logic [ENTRIES-1:0][AGE_W-1:0]   entry_age,
  output logic [ENTRIES-1:0]              entry_write,
  output logic [ENTRIES-1:0]              entry_rank,
  output logic [ENTRIES-1:0][BANK_W-1:0]  entry_bank,
  output logic [ENTRIES-1:0][ROW_W-1:0]   entry_row,
  output logic [ENTRIES-1:0][COL_W-1:0]   entry_col,
  output logic [ENTRIES-1:0][TAG_W-1:0]   entry_tag,
  output logic [ENTRIES-1:0][WSLOT_W-1:0] entry_wslot,

  // SEQUENCER
  input  logic                            grant_valid,
  input  logic [ENTRIES-1:0]              grant,
  input  logic                            frame_start,
  output logic                            queues_empty
);

  // Ages count on past AGE_LIMIT, for the sequencer's oldest-urgent-first order, and saturate
  // at all ones. That value must stay above AGE_SPAN + 1, the most frame starts an entry sees
  // before its grant, so that a younger entry never catches up with a waiting one.
  localparam logic [AGE_W-1:0] AGE_MAX = '1;

  if (2 ** AGE_W - 2 <= AGE_SPAN) begin : g_age_width
    $error("AGE_W %0d cannot count to AGE_SPAN + 2 = %0d", AGE_W, AGE_SPAN + 2);
  end

  localparam int ORDER_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int HELD_W = $clog2(QUEUE_DEPTH + 3);

  typedef struct packed {
    logic                   write;
    logic [LINE_ADDR_W-1:0] line;   // row, column, rank, bank
    logic [TAG_W-1:0]       tag;
  } request_t;

  function automatic logic [ENTRIES-1:0] youngest_positions();
    logic [ENTRIES-1:0] bits;
    bits = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      bits[r * QUEUE_DEPTH + QUEUE_DEPTH - 1] = 1'b1;
    end
    return bits;
  endfunction

  localparam logic [ENTRIES-1:0] YOUNGEST = youngest_positions();

  // An entry can only wait for older positions of its own requester.
  function automatic logic [ENTRIES-1:0] possible_waits(input int e);
    logic [ENTRIES-1:0] bits;
    bits = '1;
    for (int f = e; f < e - e % QUEUE_DEPTH + QUEUE_DEPTH; f++) begin
      bits[f] = 1'b0;
    end
    return bits;
  endfunction

  // Every bit at or above a removed position moves down one place within its requester.
  function automatic logic [ENTRIES-1:0] close_gap(input logic [ENTRIES-1:0] bits, input logic [ENTRIES-1:0] move);
    return (bits & ~move) | ((bits >> 1) & ~YOUNGEST & move);
  endfunction

  // INPUT REGISTER
  logic            accepted;
  logic            in_valid;
  request_t        in_request;
  logic [ID_W-1:0] in_id;

  assign accepted = req_valid & req_ready[req_id];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_request <= '0;
      in_id <= '0;
    end else begin
      in_valid <= accepted;
      if (req_valid) begin
        in_request <= {req_write, req_addr, req_tag};
        in_id <= req_id;
      end
    end
  end

  // QUEUE STATE
  request_t           request [ENTRIES];
  logic [WSLOT_W-1:0] slot [ENTRIES];
  logic [ENTRIES-1:0] placed_mask [ENTRIES];   // older entries each entry waits for
  logic [AGE_W-1:0]   placed_age [ENTRIES];
  logic [ENTRIES-1:0] paired;

  // The input register is placed at the first free position of its requester first, and the
  // granted entry is then removed from the result. Only the final shift depends on the grant.
  logic [ENTRIES-1:0] insert;
  logic [ENTRIES-1:0] removed;
  logic [ENTRIES-1:0] shift;   // entry takes the contents of the one above it
  logic [ENTRIES-1:0] match;

  assign removed = grant & {ENTRIES{grant_valid}};

  // WRITE DATA PAIRING
  logic [ID_W-1:0]    order_id [ENTRIES];   // requester of each unpaired queued write, oldest first
  logic [ORDER_W-1:0] order_head;
  logic [ORDER_W-1:0] order_tail;
  logic [COUNT_W-1:0] order_count;
  logic [ID_W-1:0]    head_id;
  logic               pair_queue;
  logic               pair_input;
  logic               order_push;
  logic [ENTRIES-1:0] unpaired;
  logic [ENTRIES-1:0] oldest_unpaired;
  logic [ENTRIES-1:0] pair_here;

  assign head_id = order_id[order_head];
  assign pair_queue = wb_line_valid & (order_count != '0);
  assign pair_input = wb_line_valid & (order_count == '0) & in_valid & in_request.write;
  assign order_push = in_valid & in_request.write & ~pair_input;
  assign wb_line_take = pair_queue | pair_input;
  assign unpaired = entry_valid & entry_write & ~paired;

  // STATE WITH THE NEW ENTRY PLACED
  logic [ENTRIES-1:0] placed_valid;
  logic [ENTRIES-1:0] placed_write;
  logic [ENTRIES-1:0] placed_paired;

  assign placed_valid = entry_valid | insert;
  assign placed_write = (entry_write & ~insert) | (insert & {ENTRIES{in_request.write}});
  assign placed_paired = ((paired | pair_here) & ~insert) | (insert & {ENTRIES{pair_input}});

  // NEXT STATE
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] write_next;
  logic [ENTRIES-1:0] paired_next;
  logic [ENTRIES-1:0] blocked_next;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] urgent_next;

  assign valid_next = close_gap(placed_valid, shift);
  assign write_next = close_gap(placed_write, shift);
  assign paired_next = close_gap(placed_paired, shift);
  assign ready_next = valid_next & ~blocked_next & (~write_next | paired_next);

  // PER ENTRY
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int POSITION = e % QUEUE_DEPTH;
    localparam int FIRST = e - POSITION;
    localparam int REQUESTER = e / QUEUE_DEPTH;
    localparam logic [ENTRIES-1:0] POSSIBLE_WAITS = possible_waits(e);

    logic [ENTRIES-1:0] placed_mask_above;
    logic [ENTRIES-1:0] mask_next;
    logic [AGE_W-1:0]   aged;
    logic [AGE_W-1:0]   placed_age_above;
    logic [AGE_W-1:0]   age_next;
    logic               field_load;
    logic               slot_load;
    request_t           field_source;
    logic [WSLOT_W-1:0] slot_source;
    logic               mask_load;
    request_t           request_q;
    logic [LINE_ADDR_W-1:0] line_q;
    logic [ENTRIES-1:0] wait_mask_q;
    logic [WSLOT_W-1:0] slot_q;
    logic [AGE_W-1:0]   age_q;

    assign shift[e] = |removed[e:FIRST];
    assign match[e] = entry_valid[e] & (request_q.line == in_request.line) & (in_request.write | request_q.write);
    assign pair_here[e] = pair_queue & (head_id == ID_W'(REQUESTER)) & oldest_unpaired[e];
    assign aged = (frame_start && age_q != AGE_MAX) ? age_q + 1'b1 : age_q;
    assign placed_mask[e] = insert[e] ? match : wait_mask_q;
    assign placed_age[e] = insert[e] ? '0 : aged;

    if (POSITION == 0) begin : g_oldest
      assign insert[e] = in_valid & (in_id == ID_W'(REQUESTER)) & ~entry_valid[e];
      assign oldest_unpaired[e] = unpaired[e];
    end else begin : g_younger
      assign insert[e] = in_valid & (in_id == ID_W'(REQUESTER)) & ~entry_valid[e] & entry_valid[e-1];
      assign oldest_unpaired[e] = unpaired[e] & ~|unpaired[e-1:FIRST];
    end

    if (POSITION == QUEUE_DEPTH - 1) begin : g_youngest
      assign placed_mask_above = '0;
      assign placed_age_above = '0;
      assign field_load = insert[e];
      assign field_source = in_request;
      assign slot_load = insert[e] | pair_here[e];
      assign slot_source = wb_line_slot;
    end else begin : g_below
      assign placed_mask_above = placed_mask[e+1];
      assign placed_age_above = placed_age[e+1];
      assign field_load = insert[e] | (shift[e] & placed_valid[e+1]);
      assign field_source = (shift[e] & ~insert[e+1]) ? request[e+1] : in_request;
      assign slot_load = insert[e] | pair_here[e] | (shift[e] & placed_valid[e+1]);
      assign slot_source = (shift[e] & ~insert[e+1] & ~pair_here[e+1]) ? slot[e+1] : wb_line_slot;
    end

    assign mask_next = close_gap(shift[e] ? placed_mask_above : placed_mask[e], shift) & POSSIBLE_WAITS;
    assign blocked_next[e] = |mask_next;
    assign age_next = shift[e] ? placed_age_above : placed_age[e];
    assign urgent_next[e] = valid_next[e] & (age_next >= AGE_W'(AGE_LIMIT));

    assign mask_load = insert[e] | (grant_valid & entry_valid[e]);

    // The fields, the wait mask and the write slot are enable flops. A gate
    // cannot drive the fields, which the placer spreads over about 470 um,
    // and the mask and slot are too small for a clock branch of their own.
    always_ff @(posedge clk) begin
      if (field_load) begin
        request_q <= field_source;
      end
    end

    always_ff @(posedge clk) begin
      if (mask_load) begin
        wait_mask_q <= mask_next;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_load) begin
        slot_q <= slot_source;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age_q <= '0;
      end else begin
        age_q <= age_next;
      end
    end

    assign request[e] = request_q;
    assign slot[e] = slot_q;

    assign line_q = request_q.line;
    assign entry_write[e] = request_q.write;
    assign entry_row[e] = line_q[LINE_ADDR_W-1 -: ROW_W];
    assign entry_col[e] = line_q[BANK_W+1 +: COL_W];
    assign entry_rank[e] = line_q[BANK_W];
    assign entry_bank[e] = line_q[BANK_W-1:0];
    assign entry_tag[e] = request_q.tag;
    assign entry_wslot[e] = slot_q;
    assign entry_age[e] = age_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_urgent <= '0;
      paired <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_ready <= ready_next;
      entry_urgent <= urgent_next;
      paired <= paired_next;
    end
  end

  // PAIRING ORDER
  always_ff @(posedge clk) begin
    if (order_push) begin
      order_id[order_tail] <= in_id;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (pair_queue) begin
        order_head <= (order_head == ORDER_W'(ENTRIES - 1)) ? '0 : order_head + 1'b1;
      end
      if (order_push) begin
        order_tail <= (order_tail == ORDER_W'(ENTRIES - 1)) ? '0 : order_tail + 1'b1;
      end
      order_count <= order_count + COUNT_W'(order_push) - COUNT_W'(pair_queue);
    end
  end

  // REQUEST READY
  // A requester stays ready while its queued entries, its input register and a transfer in this
  // cycle still leave room for one more request, because req_ready is registered.
  logic [REQUESTERS-1:0] ready_next_id;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    logic [HELD_W-1:0] held;
    logic              granted_here;

    assign granted_here = |removed[r * QUEUE_DEPTH +: QUEUE_DEPTH];

    always_comb begin
      held = HELD_W'(in_valid && in_id == ID_W'(r)) + HELD_W'(accepted && req_id == ID_W'(r));
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        held = held + HELD_W'(entry_valid[r * QUEUE_DEPTH + q]);
      end
      held = held - HELD_W'(granted_here);
    end

    assign ready_next_id[r] = accept_open & (held < HELD_W'(QUEUE_DEPTH));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= '0;
    end else begin
      req_ready <= ready_next_id;
    end
  end

  // A request can still arrive while any req_ready is high, so the queues do not count as empty then.
  assign queues_empty = ~|entry_valid & ~in_valid & ~|req_ready;

  // CHECKS
  logic grant_valid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_last <= 1'b0;
    end else begin
      grant_valid_last <= grant_valid;
    end
  end

  a_queue_room: assert property (@(posedge clk) !in_valid || |insert);
  a_grant_ready: assert property (@(posedge clk) !grant_valid || (grant & ~entry_ready) == '0);
  a_grant_one_hot: assert property (@(posedge clk) !grant_valid || (grant != '0 && (grant & (grant - 1'b1)) == '0));
  a_grant_spacing: assert property (@(posedge clk) !(grant_valid && grant_valid_last));
  a_pair_target: assert property (@(posedge clk) !pair_queue || |pair_here);
  a_order_room: assert property (@(posedge clk) !order_push || pair_queue || order_count < COUNT_W'(ENTRIES));

endmodule
