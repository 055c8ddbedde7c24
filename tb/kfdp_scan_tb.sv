`timescale 1ns / 1ps

module kfdp_scan_tb;

  parameter int CYCLES = 1024;

`ifdef KFDP_SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif

  localparam int PERIOD = 10;
  localparam int SAMPLE = 4;

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] mask [CYCLES];

  // in shift, scan_en and test_mode are high, one scan clock drives every clock port and other
  // inputs are low
`ifdef KFDP_SCAN_TOP
  kfdp_top dut (
    .clk(scan_clock),
    .rst_n(1'b1),
    .cfg_clk(scan_clock),
    .cfg_rst_n(1'b1),
    .si_valid(1'b0),
    .si_ready(),
    .si_data('0),
    .so_valid(),
    .so_ready(1'b0),
    .so_data(),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  kfdp_tile dut (
    .clk(scan_clock),
    .rst_n(1'b1),
    .tile_en(1'b0),
    .pkt_valid(1'b0),
    .pkt_data('0),
    .bc_we(1'b0),
    .bc_addr('0),
    .bc_data('0),
    .res_valid(),
    .res_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // per chain counts
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int first [CHAINS];
  string stimulus_file;
  string expected_file;
  string mask_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("mask=%s", mask_file)) begin
      $display("scan shift: +stimulus, +expected and +mask are required");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    $readmemb(expected_file, expected);
    $readmemb(mask_file, mask);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end

    // The output is sampled just before each rising edge, so a chain of n flops shows the bit
    // applied in cycle c in cycle c + n.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(SAMPLE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[cycle][chain] === 1'b1) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected[cycle][chain]) begin
            mismatched[chain]++;
            if (first[chain] < 0) begin
              first[chain] = cycle;
            end
          end
        end
      end
      #(PERIOD / 2 - SAMPLE);
      scan_clock = 1'b1;
      #(PERIOD / 2);
      scan_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: compared %0d mismatched %0d unknown %0d first %0d", chain, compared[chain],
               mismatched[chain], unknown[chain], first[chain]);
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
