// -----------------------------------------------------------------------------
// scan_top_tb.sv : scan shift bench of the top netlist
// -----------------------------------------------------------------------------
module scan_top_tb;

  localparam CHAINS = 12;

  // ===========================================================================
  // Ports
  // ===========================================================================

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

  // ===========================================================================
  // Shift clock
  // ===========================================================================

  // Both clock domains shift on one clock, as a tester drives them.
  real    period_ns = 10.0;
  integer cycles = 0;

  initial begin
    if (!$value$plusargs("shift_period_ns=%f", period_ns)) period_ns = 10.0;
    if (!$value$plusargs("shift_cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN ERROR no +shift_cycles given");
      $fatal(1);
    end
  end

  always #(period_ns / 2.0) shift_clock = ~shift_clock;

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
    @(posedge shift_clock);
    for (int n = 0; n < cycles; n++) begin
      @(negedge shift_clock);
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
