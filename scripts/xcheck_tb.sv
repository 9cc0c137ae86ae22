`timescale 1ps/1fs

module xcheck_tb;

  localparam real CORE_HALF_PS = 470.588;
  localparam real APB_HALF_PS  = 5000.0;
  localparam real TS_HALF_PS   = 2000.0;
  localparam int  RESET_APB_CYCLES = 20;        // 200 ns: 212 core, 50 ts cycles
  localparam int  IDLE_APB_CYCLES  = 30;
  localparam int  FLITS            = 40;

  // PORTS
  logic          core_clk = 0;
  logic          core_rst_n = 0;
  logic          apb_clk = 0;
  logic          apb_rst_n = 0;
  logic          ts_clk = 0;
  logic          scan_clk = 0;
  logic          scan_mode = 0;
  logic          scan_en = 0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [511:0]  flit_a_data = '0;
  logic          flit_a_valid = 0;
  logic          flit_a_first = 0;
  logic [511:0]  flit_b_data = '0;
  logic          flit_b_valid = 0;
  logic          flit_b_first = 0;
  logic [255:0]  rec_a_data;
  logic          rec_a_valid;
  logic [255:0]  rec_b_data;
  logic          rec_b_valid;
  logic [127:0]  lat_data;
  logic          lat_valid;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [47:0]   ts_count = '0;
  logic [47:0]   ts_gray;

  assign ts_gray = ts_count ^ (ts_count >> 1);

  toyon_tld dut (.*);

  // CLOCKS
  // With +clockless_reset every clock stands still until the resets are
  // released, which leaves the synchronizers and every register unknown.
  bit clocks_on = 1;
  bit released = 0;

  initial if ($test$plusargs("clockless_reset")) clocks_on = 0;

  always begin
    #(CORE_HALF_PS);
    if (clocks_on | released) core_clk = ~core_clk;
  end

  always begin
    #(APB_HALF_PS);
    if (clocks_on | released) apb_clk = ~apb_clk;
  end

  always begin
    #(TS_HALF_PS);
    if (clocks_on | released) ts_clk = ~ts_clk;
  end

  always @(posedge ts_clk) ts_count <= ts_count + 48'd1;

  // CONTROL OUTPUT MONITORS
  // Sampled at falling edges, away from the registers' updates.
  int core_checked = 0;
  int apb_checked = 0;
  int unknown = 0;
  int records = 0;

  task automatic report_unknown(input string name, input logic value);
    unknown++;
    if (unknown <= 10)
      $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime / 1000.0);
  endtask

  always @(negedge core_clk) begin
    if (released) begin
      core_checked++;
      if ($isunknown(rec_a_valid)) report_unknown("rec_a_valid", rec_a_valid);
      if ($isunknown(rec_b_valid)) report_unknown("rec_b_valid", rec_b_valid);
      if ($isunknown(lat_valid)) report_unknown("lat_valid", lat_valid);
      if (rec_a_valid === 1'b1) records++;
      if (rec_b_valid === 1'b1) records++;
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      apb_checked++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // APB ACCESS
  // Read data is checked only where it is defined, in a read's last cycle.
  int reads_checked = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 40) begin
      @(negedge apb_clk);
      waited++;
    end
    if (apb_pready !== 1'b1)
      report_unknown($sformatf("apb_pready (no answer at 0x%03h)", address), apb_pready);
    else if (!write) begin
      reads_checked++;
      $display("READ 0x%03h = %h, pslverr %b", address, apb_prdata, apb_pslverr);
      if ($isunknown(apb_prdata)) begin
        unknown++;
        $display("UNKNOWN apb_prdata = %h at 0x%03h, %0.3f ns", apb_prdata, address, $realtime / 1000.0);
      end
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // FLIT TRAFFIC
  // Random flits in four beats with gaps, both directions at once. The
  // content is not decoded here, only the control outputs are watched.
  int unsigned seed = 7;

  task automatic send_flits(input int count);
    for (int f = 0; f < count; f++) begin
      for (int beat = 0; beat < 4; beat++) begin
        @(negedge core_clk);
        flit_a_valid = 1;
        flit_b_valid = 1;
        flit_a_first = (beat == 0);
        flit_b_first = (beat == 0);
        for (int w = 0; w < 16; w++) begin
          flit_a_data[w*32 +: 32] = $random(seed);
          flit_b_data[w*32 +: 32] = $random(seed);
        end
      end
      repeat ($unsigned($random(seed)) % 3) begin
        @(negedge core_clk);
        flit_a_valid = 0;
        flit_b_valid = 0;
        flit_a_first = 0;
        flit_b_first = 0;
      end
    end
    @(negedge core_clk);
    flit_a_valid = 0;
    flit_b_valid = 0;
    flit_a_first = 0;
    flit_b_first = 0;
  endtask

  // DATA OUTPUTS
  // Unknown data bits are listed but not judged.
  function automatic int unknown_bits(input logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++)
      if ($isunknown(value[i])) count++;
    return count;
  endfunction

  // SEQUENCE
  initial begin
    if ($test$plusargs("clockless_reset"))
      $display("INPUT clocks stopped during reset");

    // Reset
    repeat (RESET_APB_CYCLES) #(2 * APB_HALF_PS);
    core_rst_n = 1;
    apb_rst_n = 1;
    released = 1;
    $display("RELEASE both resets at %0.3f ns", $realtime / 1000.0);

    // Idle
    repeat (IDLE_APB_CYCLES) @(negedge apb_clk);

    // Traffic
    fork
      send_flits(FLITS);
      begin
        apb_access(0, 12'h000, '0);
        apb_access(0, 12'h004, '0);
        apb_access(0, 12'h010, '0);
        apb_access(0, 12'h014, '0);
        apb_access(0, 12'h100, '0);
        apb_access(0, 12'h23c, '0);
        apb_access(1, 12'h008, 32'd1);
        apb_access(0, 12'h008, '0);
        apb_access(0, 12'hffc, '0);
      end
    join
    repeat (IDLE_APB_CYCLES) @(negedge apb_clk);

    $display("INFO %0d records left the block", records);
    $display("INFO unknown data bits at the end: rec_a_data %0d, rec_b_data %0d, lat_data %0d, apb_prdata %0d",
             unknown_bits(rec_a_data), unknown_bits(rec_b_data), unknown_bits({128'd0, lat_data}),
             unknown_bits({224'd0, apb_prdata}));
    if (unknown == 0 && core_checked > 0 && apb_checked > 0 && reads_checked == 8)
      $display("PASS xcheck: %0d core and %0d apb cycles after reset, %0d reads, no unknown control output",
               core_checked, apb_checked, reads_checked);
    else
      $display("FAIL xcheck: %0d unknown values in %0d core and %0d apb cycles, %0d of 8 reads checked",
               unknown, core_checked, apb_checked, reads_checked);
    $finish;
  end

  // TIME LIMIT
  initial begin
    #(2_000_000_000.0);
    $display("FAIL xcheck: time limit");
    $finish;
  end

endmodule

// CLOCK GATE MODEL
// Yosys' read_liberty gives no model for the integrated clock gate, so it
// is written here: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
