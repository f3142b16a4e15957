// -----------------------------------------------------------------------------
// scan_tb.sv : scan shift bench of the slice netlist
// -----------------------------------------------------------------------------
module scan_tb;

  localparam CHAINS = 2;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                clk = 1'b0;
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

  // ===========================================================================
  // Shift clock
  // ===========================================================================

  real    period_ns = 10.0;
  integer cycles = 0;

  initial begin
    if (!$value$plusargs("shift_period_ns=%f", period_ns)) period_ns = 10.0;
    if (!$value$plusargs("shift_cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN ERROR no +shift_cycles given");
      $fatal(1);
    end
  end

  always #(period_ns / 2.0) clk = ~clk;

  // ===========================================================================
  // Pattern and trace
  // ===========================================================================

  // Each chain gets its own 31-bit LFSR, so no chain can pass by carrying
  // another chain's stream. Inputs change and outputs are read at the falling
  // edge, half a period away from the capturing edge.
  logic [30:0] lfsr [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) lfsr[k] = 31'h1234567 * (k + 1) + 31'h55;
    $display("SCAN START chains %0d cycles %0d period_ns %0.1f", CHAINS, cycles, period_ns);
    @(posedge clk);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = lfsr[k][30];
        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
      end
      $display("SHIFT %0d %b %b", n, scan_in, scan_out);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
