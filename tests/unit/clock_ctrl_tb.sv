module clock_ctrl_tb;
  import sines_pkg::*;

  // CLOCK
  logic core_clk = 1'b0;
  bit clock_run = 1'b1;

  always begin
    #5;
    if (clock_run) begin
      core_clk = ~core_clk;
    end
  end

  // DEVICE UNDER TEST
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [NUM_REGIONS-1:0] wake_req = '0;
  logic clk_free;
  logic [NUM_REGIONS-1:0] region_clk;
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_LINKS-1:0] link_en;
  logic lap_en;
  logic rst;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  clock_ctrl u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .wake_req(wake_req),
    .clk_free(clk_free),
    .region_clk(region_clk),
    .region_en(region_en),
    .link_en(link_en),
    .lap_en(lap_en),
    .rst(rst)
  );

  sync_2ff #(.WIDTH(4)) u_sync (
    .clk(core_clk),
    .d(sync_d),
    .q(sync_q)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("clock_ctrl_tb: %s", message);
    end
  endtask

  // EDGE COUNTS AND PULSE WIDTHS
  // Every high phase of a region clock must last a whole half period.
  int edges [NUM_REGIONS];
  realtime rise_time [NUM_REGIONS];

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_monitor
    initial begin
      edges[region] = 0;
    end

    always @(posedge region_clk[region]) begin
      edges[region]++;
      rise_time[region] = $realtime;
    end

    always @(negedge region_clk[region]) begin
      check($realtime - rise_time[region] == 5.0,
            $sformatf("region %0d clock pulse of %0t", region, $realtime - rise_time[region]));
    end
  end

  // READY ENABLES
  // Out of reset the copies that drive the rx_ready pins follow their regions' wake flops. In reset they
  // stay low from the first edge on, although every region runs.
  logic [NUM_LINKS-1:0] link_en_expected;
  assign link_en_expected = {{(NUM_LINKS / 2){region_en[REGION_SOUTH]}},
                             {(NUM_LINKS / 2){region_en[REGION_NORTH]}}};

  bit started = 1'b0;                 // set once the first edges have reset the flops
  bit rst_seen = 1'b0;                // the last edge sampled the reset

  always @(posedge core_clk) begin
    rst_seen <= rst;
  end

  always @(negedge core_clk) begin
    if (!started) begin
      // wake flops not reset yet
    end else if (rst_seen) begin
      check(link_en === '0 && lap_en === 1'b0,
            $sformatf("ready enables %b %b after a reset edge", link_en, lap_en));
    end else begin
      check(link_en === link_en_expected && lap_en === region_en[REGION_SWITCH],
            $sformatf("ready enables %b %b beside region_en %b", link_en, lap_en, region_en));
    end
  end

  // Counting starts at a falling edge, where no region clock edge is pending.
  task automatic count_edges(input int cycles, output int counted [NUM_REGIONS]);
    int start [NUM_REGIONS];
    @(negedge core_clk);
    start = edges;
    repeat (cycles) @(posedge core_clk);
    #1;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      counted[region] = edges[region] - start[region];
    end
  endtask

  // SEQUENCE
  initial begin
    int counted [NUM_REGIONS];
    int start [NUM_REGIONS];

    // Every region runs during reset, from the first edge that has reset the wake flops
    repeat (2) @(posedge core_clk);
    started = 1'b1;
    count_edges(6, counted);
    check(rst === 1'b1, "rst low while core_rst_n is low");
    check(region_en === '1, $sformatf("region_en %b during reset", region_en));
    for (int region = 0; region < NUM_REGIONS; region++) begin
      check(counted[region] == 6, $sformatf("region %0d ran %0d of 6 cycles in reset", region, counted[region]));
    end

    // Release takes two edges
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    check(rst === 1'b1, "rst released after one edge");
    @(posedge core_clk);
    #1;
    check(rst === 1'b0, "rst not released after two edges");

    // Idle regions stop one cycle after their request falls
    @(posedge core_clk);
    #1;
    check(region_en === '0, $sformatf("region_en %b with no wake request", region_en));
    count_edges(10, counted);
    for (int region = 0; region < NUM_REGIONS; region++) begin
      check(counted[region] == 0, $sformatf("idle region %0d ran %0d cycles", region, counted[region]));
    end

    // A request opens its gate for the next cycle only
    @(negedge core_clk);
    wake_req[REGION_SOUTH] = 1'b1;
    wake_req[REGION_HOST] = 1'b1;
    @(posedge core_clk);
    #1;
    check(region_en === 5'b01010, $sformatf("region_en %b after two requests", region_en));
    count_edges(8, counted);
    check(counted[REGION_SOUTH] == 8 && counted[REGION_HOST] == 8, "woken regions missed cycles");
    check(counted[REGION_NORTH] == 0 && counted[REGION_SWITCH] == 0 && counted[REGION_DOWNLOAD] == 0,
          "a region ran without a request");
    @(negedge core_clk);
    wake_req = '0;
    start = edges;
    repeat (4) @(posedge core_clk);
    #1;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      counted[region] = edges[region] - start[region];
    end
    check(counted[REGION_SOUTH] == 1 && counted[REGION_HOST] == 1,
          $sformatf("regions ran %0d and %0d cycles after the request fell", counted[REGION_SOUTH],
                    counted[REGION_HOST]));

    // Requests that change in every cycle
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge core_clk);
      wake_req = NUM_REGIONS'($urandom);
    end
    @(negedge core_clk);
    wake_req = '0;

    // Scan enable opens every gate
    @(negedge core_clk);
    scan_en = 1'b1;
    count_edges(5, counted);
    for (int region = 0; region < NUM_REGIONS; region++) begin
      check(counted[region] == 5, $sformatf("region %0d ran %0d of 5 cycles with scan_en", region, counted[region]));
    end
    @(negedge core_clk);
    scan_en = 1'b0;

    // Reset is asserted at once, with no clock edge
    @(negedge core_clk);
    clock_run = 1'b0;
    #2;
    core_rst_n = 1'b0;
    #1;
    check(rst === 1'b1, "rst not asserted while the clock was stopped");
    clock_run = 1'b1;
    count_edges(3, counted);
    check(region_en === '1, "regions not woken by reset");

    // Scan mode holds the domain out of reset
    scan_mode = 1'b1;
    #1;
    check(rst === 1'b0, "rst high in scan mode");
    scan_mode = 1'b0;
    #1;
    check(rst === 1'b1, "rst low after scan mode with core_rst_n low");
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Two-stage synchronizer
    @(negedge core_clk);
    sync_d = 4'hA;
    @(posedge core_clk);
    #1;
    check(sync_q !== 4'hA, "synchronizer passed its input after one edge");
    @(posedge core_clk);
    #1;
    check(sync_q === 4'hA, "synchronizer output not set after two edges");

    $display("clock_ctrl_tb: %0d checks", checks);
    if (errors != 0) begin
      $fatal(1, "clock_ctrl_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

endmodule
