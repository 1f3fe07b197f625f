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
    logic [15:0]    zqcs_refreshes;    // refreshes of a rank between two ZQCS
    logic [4:0]     tzqcs_cycles;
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
    logic [3:0] reserved;
    logic       wd_error;
    logic       load_error;
    logic       overlap_error;
    logic       init_done;
  } status_t;

  // DDR3L-800 at tCK 3.125 ns, CL 6, CWL 5, 4 Gb x16, tREFI 3.9 us
  // Written as a plain concatenation in field order, because some simulators
  // do not take nested assignment patterns in a package.
  localparam cfg_t CFG_RESET = {
    6'd40,                      // frame_cycles
    {1'b1, 1'b1, 1'b0, 6'd29},  // bundle 3: write rank 0
    {1'b1, 1'b0, 1'b1, 6'd20},  // bundle 2: read rank 1
    {1'b1, 1'b1, 1'b1, 6'd9},   // bundle 1: write rank 1
    {1'b1, 1'b0, 1'b0, 6'd0},   // bundle 0: read rank 0
    15'h0000,                   // mr3
    15'h0080,                   // mr2
    15'h0004,                   // mr1
    15'h0320,                   // mr0
    8'd128,                     // tzqinit_cycles
    16'd32768,                  // zqcs_refreshes, about 128 ms at tREFI 3.9 us
    5'd16,                      // tzqcs_cycles, 64 tCK
    4'd3,                       // tmod_cycles
    4'd1,                       // tmrd_cycles
    8'd22,                      // txpr_cycles
    16'd40000,                  // cke_wait_cycles
    16'd16000,                  // reset_wait_cycles
    2'd0,                       // rd_align1
    2'd0,                       // rd_align0
    5'd2,                       // trddata_en
    5'd1,                       // tphy_wrlat
    12'd312,                    // trefi_cycles
    8'd84,                      // trfc
    4'd4,                       // tccd
    4'd4,                       // trtp
    4'd4,                       // twtr
    6'd16,                      // tfaw
    4'd4,                       // trrd
    6'd17,                      // trc
    5'd12,                      // tras
    4'd5,                       // trp
    4'd5,                       // trcd
    4'd5,                       // twr
    4'd0,                       // al
    4'd5,                       // cwl
    4'd6,                       // cl
    1'b0,                       // clear_status
    1'b0                        // enable
  };

endpackage
