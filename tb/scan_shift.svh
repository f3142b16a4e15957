// -----------------------------------------------------------------------------
// scan_shift.svh : shift clock, chain patterns and trace of the scan benches
// -----------------------------------------------------------------------------
// Included inside a bench that declares CHAINS, shift_clock, scan_in and
// scan_out.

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
