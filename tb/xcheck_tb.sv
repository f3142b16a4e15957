// -----------------------------------------------------------------------------
// xcheck_tb.sv : four-state reset bench of the control outputs
// -----------------------------------------------------------------------------
module xcheck_tb;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  logic         in_valid = 1'b0;
  logic [511:0] in_data = 'x;
  logic [63:0]  in_side = 'x;
  wire          in_ready;

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = 'x;
  wire          desc_ready;

  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [15:0]  apb_addr = 'x;
  logic [31:0]  apb_wdata = 'x;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  wire          hw_valid;
  wire  [63:0]  hw_addr;
  wire  [511:0] hw_data;
  wire  [63:0]  hw_be;
  logic         hw_ready = 1'b1;

  wire          cpl_valid;
  wire  [9:0]   cpl_queue;
  wire  [2:0]   cpl_count;
  wire  [127:0] cpl_data;
  logic         cpl_ready = 1'b1;

  rqp_top dut (.*);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // ===========================================================================
  // Watch
  // ===========================================================================

  localparam MIN_RESET_NS = 100;
  localparam IDLE_CYCLES = 400;
  localparam TAIL_CYCLES = 200;

  logic   watching = 1'b0;
  integer checked = 0;
  integer unknown = 0;

  wire [17:0] control = {in_ready, desc_ready, hw_valid, cpl_valid, apb_ready, apb_slverr, scan_out};

  // Sampled on both clock edges, so a value that is X for half a core
  // cycle is seen too.
  always @(clk) begin
    if (watching) begin
      checked = checked + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("XPROP X at %0.1f ns: in_ready %b desc_ready %b hw_valid %b cpl_valid %b apb_ready %b apb_slverr %b scan_out %b",
                   $realtime, in_ready, desc_ready, hw_valid, cpl_valid, apb_ready, apb_slverr, scan_out);
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic apb_read(input logic [15:0] address);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= 1'b0;
    apb_addr <= address;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_addr <= 'x;
  endtask

  // Known payload while valid is high, X again once it is taken.
  task automatic send_descriptor(input logic [9:0] queue, input logic [63:0] page);
    @(posedge clk);
    desc_valid <= 1'b1;
    desc_data <= {54'd0, queue, page};
    do @(posedge clk); while (desc_ready !== 1'b1);
    desc_valid <= 1'b0;
    desc_data <= 'x;
  endtask

  task automatic send_beat(input logic [9:0] queue);
    @(posedge clk);
    in_valid <= 1'b1;
    in_data <= {16{32'h5a5a_0000 | queue}};
    in_side <= {30'd0, 6'd0, 1'b1, 1'b1, 16'd64, queue};
    do @(posedge clk); while (in_ready !== 1'b1);
    in_valid <= 1'b0;
    in_data <= 'x;
    in_side <= 'x;
  endtask

  initial begin
    #(MIN_RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;

    // Idle inputs through the sweeps
    fork
      begin
        wait (in_ready === 1'b1 && desc_ready === 1'b1);
        $display("XPROP ready %0.1f ns after the release", $realtime - MIN_RESET_NS);
      end
      repeat (IDLE_CYCLES) @(posedge clk);
    join

    // A few transfers, then idle again
    apb_read(16'h0000);
    apb_read(16'h0004);
    apb_read(16'h2014);
    send_descriptor(10'd5, 64'h0000_0001_0000_0000);
    send_beat(10'd5);
    send_beat(10'd261);
    repeat (TAIL_CYCLES) @(posedge clk);

    watching = 1'b0;
    $display("XPROP CHECKED %0d samples %0d unknown", checked, unknown);
    if (unknown) begin
      $display("XPROP FAIL");
      $error("control outputs were unknown after reset");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #(200_000);
    $display("XPROP FAIL watchdog");
    $fatal(1);
  end

endmodule
