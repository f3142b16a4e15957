// -----------------------------------------------------------------------------
// scan_tb.sv : scan shift bench of the slice netlist
// -----------------------------------------------------------------------------
module scan_tb;

  localparam CHAINS = 2;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                shift_clock = 1'b0;
  wire                 clk = shift_clock;
  logic                rst_n = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  logic                in_valid = 1'b0;
  logic [511:0]        in_data = '0;
  logic [63:0]         in_side = '0;
  logic [127:0]        in_page = '0;
  wire                 in_ready;
  logic                cfg_valid = 1'b0;
  logic [2:0]          cfg_cmd = '0;
  logic [7:0]          cfg_queue = '0;
  logic [31:0]         cfg_wdata = '0;
  wire                 cfg_rvalid;
  wire  [31:0]         cfg_rdata;
  wire                 cfg_rerr;
  wire                 hw_valid;
  wire  [63:0]         hw_addr;
  wire  [511:0]        hw_data;
  wire  [63:0]         hw_be;
  logic                hw_ready = 1'b0;
  wire                 cpl_valid;
  wire  [9:0]          cpl_queue;
  wire  [2:0]          cpl_count;
  wire  [127:0]        cpl_data;
  logic                cpl_ready = 1'b0;

  rqp_slice dut (.*);

  `include "scan_shift.svh"

endmodule
