// -----------------------------------------------------------------------------
// scan_top_tb.sv : scan shift bench of the top netlist
// -----------------------------------------------------------------------------
module scan_top_tb;

  localparam CHAINS = 12;

  // ===========================================================================
  // Ports
  // ===========================================================================

  // Both clock domains shift on one clock, as a tester drives them.
  logic                shift_clock = 1'b0;
  wire                 clk = shift_clock;
  wire                 pclk = shift_clock;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  logic                in_valid = 1'b0;
  logic [511:0]        in_data = '0;
  logic [63:0]         in_side = '0;
  wire                 in_ready;
  logic                desc_valid = 1'b0;
  logic [127:0]        desc_data = '0;
  wire                 desc_ready;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [15:0]         apb_addr = '0;
  logic [31:0]         apb_wdata = '0;
  wire  [31:0]         apb_rdata;
  wire                 apb_ready;
  wire                 apb_slverr;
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

  rqp_top dut (.*);

  `include "scan_shift.svh"

endmodule
