`timescale 1ns/1ps

module ceq_scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;

  logic               clk = 1'b0;
  logic               axi_clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               s_axi_aresetn = 1'b1;
  logic               fe_valid = 1'b0;
  logic [63:0]        fe_data = '0;
  logic [127:0]       sbus_in = '0;
  wire  [127:0]       sbus_out;
  logic               ps_valid = 1'b0;
  logic [31:0]        ps_data = '0;
  wire                ps_ready;
  logic               desp0_rd_en = 1'b0;
  logic [7:0]         desp0_rd_addr = '0;
  wire  [31:0]        desp0_rd_data;
  wire                desp0_rd_valid;
  wire  [7:0]         desp0_wr_ptr;
  logic               desp1_rd_en = 1'b0;
  logic [7:0]         desp1_rd_addr = '0;
  wire  [31:0]        desp1_rd_data;
  wire                desp1_rd_valid;
  wire  [7:0]         desp1_wr_ptr;
  logic               s_axi_awvalid = 1'b0;
  wire                s_axi_awready;
  logic [15:0]        s_axi_awaddr = '0;
  logic               s_axi_wvalid = 1'b0;
  wire                s_axi_wready;
  logic [31:0]        s_axi_wdata = '0;
  logic [3:0]         s_axi_wstrb = '0;
  wire                s_axi_bvalid;
  logic               s_axi_bready = 1'b0;
  wire  [1:0]         s_axi_bresp;
  logic               s_axi_arvalid = 1'b0;
  wire                s_axi_arready;
  logic [15:0]        s_axi_araddr = '0;
  wire                s_axi_rvalid;
  logic               s_axi_rready = 1'b0;
  wire  [31:0]        s_axi_rdata;
  wire  [1:0]         s_axi_rresp;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  ceq_top dut (.*);

  // both clocks at the shift rate, in phase
  always begin
    #(PERIOD / 2);
    clk = !clk;
    axi_clk = !axi_clk;
  end

  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int edges = 0;
  int failures = 0;

  initial begin
    foreach (pattern[i]) begin
      repeat (LENGTH[i] + MARGIN) pattern[i].push_back(1'($urandom));
      edges = LENGTH[i] + pattern[i].size() > edges ? LENGTH[i] + pattern[i].size() : edges;
    end

    // Bit t goes in before edge t + 1 and comes out after edge t + LENGTH.
    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      for (int i = 0; i < CHAINS; i++) begin
        automatic int bit_index = edge_count - LENGTH[i];
        if (edge_count > 0 && bit_index >= 0 && bit_index < pattern[i].size()) begin
          if (scan_out[i] === (pattern[i][bit_index] ^ INVERTED[i])) begin
            matched[i]++;
          end else begin
            if (mismatched[i] == 0) begin
              $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b",
                       i, bit_index, scan_out[i], edge_count, pattern[i][bit_index] ^ INVERTED[i]);
            end
            mismatched[i]++;
          end
        end
        scan_in[i] = edge_count < pattern[i].size() ? pattern[i][edge_count] : 1'b0;
      end
      @(negedge clk);
    end

    foreach (pattern[i]) begin
      $display("chain %0d on %s, %0d registers: %0d of %0d bits out as shifted in",
               i, CLOCK[i], LENGTH[i], matched[i], pattern[i].size());
      if (mismatched[i] > 0 || matched[i] != pattern[i].size()) begin
        failures++;
        $error("chain %0d fails", i);
      end
    end
    $display("%0d edges, %0d chains, %0d failing", edges, CHAINS, failures);
    if (failures == 0) $display("SCAN PASS");
    $finish;
  end

endmodule
