// Shared types, sizes and ring register defaults of the controller.
package ddrc_pkg;

  // SIZES
  localparam int REQUESTERS = 8;
  localparam int LINE_ADDR_W = 25;
  localparam int ROW_W = 15;
  localparam int COL_W = 6;
  localparam int BANK_W = 3;
  localparam int TAG_W = 4;
  localparam int ID_W = 3;
  localparam int WSLOTS = 128;
  localparam int WSLOT_W = 7;
  localparam int RLINES = 256;
  localparam int RLINE_W = 8;
  localparam int STATUS_W = 8;

  // SLOT TABLE ENTRY
  typedef struct packed {
    logic       enable;
    logic       write;
    logic       rank;
    logic [5:0] start;     // controller cycle of the bundle's first ACT within the frame
  } bundle_t;

  // RING REGISTERS, chain order: the last field is next to ring_out
  typedef struct packed {
    logic [5:0]     frame_cycles;
    bundle_t [3:0]  bundle;
    logic [14:0]    mr3;
    logic [14:0]    mr2;
    logic [14:0]    mr1;
    logic [14:0]    mr0;
    logic [7:0]     tzqinit_cycles;
    logic [3:0]     tmod_cycles;
    logic [3:0]     tmrd_cycles;
    logic [7:0]     txpr_cycles;
    logic [15:0]    cke_wait_cycles;
    logic [15:0]    reset_wait_cycles;
    logic [1:0]     rd_align1;
    logic [1:0]     rd_align0;
    logic [4:0]     trddata_en;
    logic [4:0]     tphy_wrlat;
    logic [11:0]    trefi_cycles;
    logic [7:0]     trfc;
    logic [3:0]     tccd;
    logic [3:0]     trtp;
    logic [3:0]     twtr;
    logic [5:0]     tfaw;
    logic [3:0]     trrd;
    logic [5:0]     trc;
    logic [4:0]     tras;
    logic [3:0]     trp;
    logic [3:0]     trcd;
    logic [3:0]     twr;
    logic [3:0]     al;
    logic [3:0]     cwl;
    logic [3:0]     cl;
    logic           clear_status;
    logic           enable;
  } cfg_t;

  localparam int CFG_W = $bits(cfg_t);

  // STATUS, read back through the ring below the writable fields
  typedef struct packed {
    logic [4:0] reserved;
    logic       load_error;
    logic       overlap_error;
    logic       init_done;
  } status_t;

  // DDR3L-800 at tCK 3.125 ns, CL 6, CWL 5, 4 Gb x16, tREFI 3.9 us
  localparam cfg_t CFG_RESET = '{
    frame_cycles:      6'd40,
    bundle:            '{
                         '{enable: 1'b1, write: 1'b1, rank: 1'b0, start: 6'd29},
                         '{enable: 1'b1, write: 1'b0, rank: 1'b1, start: 6'd20},
                         '{enable: 1'b1, write: 1'b1, rank: 1'b1, start: 6'd9},
                         '{enable: 1'b1, write: 1'b0, rank: 1'b0, start: 6'd0}
                       },
    mr3:               15'h0000,
    mr2:               15'h0080,
    mr1:               15'h0004,
    mr0:               15'h0320,
    tzqinit_cycles:    8'd128,
    tmod_cycles:       4'd3,
    tmrd_cycles:       4'd1,
    txpr_cycles:       8'd22,
    cke_wait_cycles:   16'd40000,
    reset_wait_cycles: 16'd16000,
    rd_align1:         2'd0,
    rd_align0:         2'd0,
    trddata_en:        5'd2,
    tphy_wrlat:        5'd1,
    trefi_cycles:      12'd312,
    trfc:              8'd84,
    tccd:              4'd4,
    trtp:              4'd4,
    twtr:              4'd4,
    tfaw:              6'd16,
    trrd:              4'd4,
    trc:               6'd17,
    tras:              5'd12,
    trp:               4'd5,
    trcd:              4'd5,
    twr:               4'd5,
    al:                4'd0,
    cwl:               4'd5,
    cl:                4'd6,
    clear_status:      1'b0,
    enable:            1'b0
  };

endpackage
