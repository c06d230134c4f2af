// Scan shift through every chain of the stitched netlist, with all clocks at 100 MHz.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 24;
  parameter int WINDOW = 256;                // bits compared after each chain has filled
  localparam int MAX_SHIFTS = 8192;

  logic clock = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_SHIFTS];
  logic [CHAINS-1:0] response [MAX_SHIFTS];
  integer length [CHAINS];
  integer invert [CHAINS];
  string name [CHAINS];
  integer shifts;
  integer failures;

  // Resets are held released, and every other input is left open. With
  // scan_en high the flops take SI alone, so an unknown D never reaches a chain.
  rate_transcoder dut (
    .core_clk(clock), .core_rst_n(1'b1),
    .rx_fclk0(clock), .rx_fclk1(clock), .rx_fclk2(clock), .rx_fclk3(clock),
    .rx_rst_n0(1'b1), .rx_rst_n1(1'b1), .rx_rst_n2(1'b1), .rx_rst_n3(1'b1),
    .hclk(clock), .hresetn(1'b1),
    .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN LIST
  // One line a chain: index, flops, expected inversion (0 or 1), clock.
  task automatic read_chains(input string path);
    integer file;
    integer index;
    integer flops;
    integer inverted;
    string clock_name;
    integer seen;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read chain list %s", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    seen = 0;
    while ($fscanf(file, "%d %d %d %s\n", index, flops, inverted, clock_name) == 4) begin
      if (index < 0 || index >= CHAINS || length[index] != -1) begin
        $display("FAIL chain list names chain %0d twice or out of range", index);
        failures++;
      end else begin
        length[index] = flops;
        invert[index] = inverted;
        name[index] = clock_name;
        seen++;
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $display("FAIL scan_out[%0d] has no chain in the list", c);
        failures++;
        length[c] = 1;
        invert[c] = 0;
        name[c] = "none";
      end
    end
  endtask

  // SHIFT
  initial begin
    string path;
    integer longest;
    failures = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains=FILE given");
      $finish;
    end
    read_chains(path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
    shifts = longest + WINDOW;
    if (shifts > MAX_SHIFTS) begin
      $display("FAIL longest chain %0d exceeds the bench's %0d shifts", longest, MAX_SHIFTS);
      $finish;
    end
    for (int t = 0; t < shifts; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stimulus[t][c] = $urandom;
      end
    end

    scan_en = 1;
    test_mode = 1;
    #20;
    for (int t = 0; t < shifts; t++) begin
      response[t] = scan_out;
      scan_in = stimulus[t];
      #5 clock = 1;
      #5 clock = 0;
    end

    check;
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d)", failures);
    end
    $finish;
  end

  // CHECK
  // Every flop starts unknown, so scan_out must stay unknown for exactly the
  // chain's length, then repeat scan_in from that many shifts earlier. Bits
  // are taken from whole words, because Icarus misreads a bit select of an
  // array word under $isunknown.
  task automatic check;
    logic [CHAINS-1:0] word;
    logic [CHAINS-1:0] sent;
    logic seen;
    logic expected;
    integer first_known;
    integer mismatches;
    integer unknown;
    integer polarity;
    string verdict;
    for (int c = 0; c < CHAINS; c++) begin
      first_known = -1;
      for (int t = 0; t < shifts && first_known < 0; t++) begin
        word = response[t];
        seen = word[c];
        if (!$isunknown(seen)) begin
          first_known = t;
        end
      end
      mismatches = 0;
      unknown = 0;
      for (int t = length[c]; t < shifts; t++) begin
        word = response[t];
        sent = stimulus[t - length[c]];
        seen = word[c];
        expected = sent[c] ^ invert[c][0];
        if ($isunknown(seen)) begin
          unknown++;
        end else if (seen !== expected) begin
          mismatches++;
        end
      end
      polarity = -1;
      if (first_known >= 0 && unknown == 0 && mismatches == 0) begin
        polarity = invert[c];
      end else if (first_known >= 0 && unknown == 0 && mismatches == shifts - length[c]) begin
        polarity = 1 - invert[c];
      end
      verdict = "PASS";
      if (first_known != length[c] || unknown > 0 || mismatches > 0) begin
        verdict = "FAIL";
        failures++;
      end
      $display("chain %2d  %-9s  %4d flops  first bit after %4d shifts  %-8s  %4d bits  %3d unknown  %3d wrong  %s",
               c, name[c], length[c], first_known,
               polarity == 1 ? "inverted" : (polarity == 0 ? "true" : "-"),
               shifts - length[c], unknown, mismatches, verdict);
    end
  endtask

endmodule
