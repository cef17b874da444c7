// Host interface types, codes and register addresses
package host_pkg;

  // packet headers
  localparam logic [7:0] SYNC_HOST  = 8'h5A;
  localparam logic [7:0] SYNC_IMAGE = 8'hA5;

  localparam logic [3:0] CMD_REG_WRITE = 4'h1;
  localparam logic [3:0] CMD_REG_READ  = 4'h2;
  localparam logic [3:0] CMD_TABLE     = 4'h3;
  localparam logic [3:0] CMD_READBACK  = 4'h4;

  localparam logic [3:0] PKT_FRAME    = 4'h1;
  localparam logic [3:0] PKT_RESPONSE = 4'h2;
  localparam logic [3:0] PKT_READBACK = 4'h3;

  // longest table load: select, start address and 16,384 entries
  localparam int TABLE_MAX_LENGTH = 2 + 16384;

  // I/Q frame in points
  localparam int IQ_POINTS = 262144;

  // status codes
  localparam logic [7:0] ST_DONE       = 8'd0;
  localparam logic [7:0] ST_SCANNING   = 8'd1;
  localparam logic [7:0] ST_BAD_ADDR   = 8'd2;
  localparam logic [7:0] ST_BAD_PACKET = 8'd3;
  localparam logic [7:0] ST_NOT_FROZEN = 8'd4;

  // register request and response across clk_bridge and clk_ctrl
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
  } reg_req_t;

  typedef struct packed {
    logic [7:0]  status;
    logic [31:0] data;
    logic        scan_enable;
  } reg_rsp_t;

  // register addresses
  localparam logic [15:0] REG_ID                  = 16'h0000;
  localparam logic [15:0] REG_VERSION             = 16'h0001;
  localparam logic [15:0] REG_CONTROL             = 16'h0002;
  localparam logic [15:0] REG_STATUS              = 16'h0003;
  localparam logic [15:0] REG_ERROR_FLAGS         = 16'h0004;
  localparam logic [15:0] REG_LAG_D               = 16'h0010;
  localparam logic [15:0] REG_SAMPLES_PER_LINE    = 16'h0011;
  localparam logic [15:0] REG_TRANSMITS_PER_FRAME = 16'h0012;
  localparam logic [15:0] REG_DECIM_PHASE         = 16'h0013;
  localparam logic [15:0] REG_CONV_LATENCY        = 16'h0014;
  localparam logic [15:0] REG_LOG_OFFSET          = 16'h0018;
  localparam logic [15:0] REG_LOG_SCALE           = 16'h0019;
  localparam logic [15:0] REG_AVG_WEIGHT          = 16'h001A;
  localparam logic [15:0] REG_LINK_ENABLE         = 16'h0020;
  localparam logic [15:0] REG_LINK_TRAIN          = 16'h0021;
  localparam logic [15:0] REG_LINK_STATUS         = 16'h0022;
  localparam logic [15:0] REG_LINK_CUT            = 16'h0023;
  localparam logic [15:0] REG_LINK_COUNT_0        = 16'h0024;
  localparam logic [15:0] REG_ADC_PDWN            = 16'h0028;
  localparam logic [15:0] REG_SPI_COMMAND         = 16'h0029;
  localparam logic [15:0] REG_SPI_READ            = 16'h002A;
  localparam logic [15:0] REG_FRAME_COUNT         = 16'h0030;
  localparam logic [15:0] REG_DROPPED_COUNT       = 16'h0031;

  localparam logic [31:0] ID_VALUE      = 32'h5258_494D;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // error flag bits
  localparam int ERR_EARLY_LINE    = 0;
  localparam int ERR_EXTRA_LINE    = 1;
  localparam int ERR_SHORT_FRAME   = 2;
  localparam int ERR_DELAY_CLAMP   = 3;
  localparam int ERR_LINK_DROP     = 4;
  localparam int ERR_LINK_SLIP     = 5;
  localparam int ERR_FRAME_DROPPED = 6;
  localparam int ERR_BAD_PACKET    = 7;
  localparam int ERR_PLL_UNLOCK    = 8;
  localparam int ERR_LINK_WINDOW   = 9;
  localparam int ERR_BITS          = 10;

  // frame error flags carried by frame_done
  localparam int FRAME_EARLY_LINE  = 0;
  localparam int FRAME_AFTER_CUT   = 1;
  localparam int FRAME_DELAY_CLAMP = 2;
  localparam int FRAME_EXTRA_LINE  = 3;

endpackage
