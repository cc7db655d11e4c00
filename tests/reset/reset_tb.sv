// Four-state reset check of the top: no control output unknown once the resets have acted
`timescale 1ns/1ps

module reset_tb;
  import txeq_pkg::*;

  localparam int FIRST_HIGH = 3;
  localparam int FIRST_LOW = 13;
  localparam int CORE_RESET_EDGES = 8;
  localparam int AXI_RESET_START = 15;
  localparam int AXI_RESET_EDGES = 2;
  localparam int CYCLES = 800;
  localparam logic [PINS*LANES*CODE_W-1:0] ALL_MID = {PINS*LANES{6'd32}};

  logic                          clk = 1'b0;
  logic                          aclk_en;
  logic                          rst_n;
  logic                          sym_valid;
  logic [PINS*LANES*SYM_W-1:0]   sym_data;
  logic [PINS*LANES*CODE_W-1:0]  code_data;
  logic                          bc_valid;
  logic                          bc_ready;
  logic [TAG_W-1:0]              bc_tag;
  logic [PINS*SYM_W-1:0]         bc_error;
  logic                          s_axi_aresetn;
  logic                          s_axi_awvalid;
  logic                          s_axi_awready;
  logic [11:0]                   s_axi_awaddr;
  logic [2:0]                    s_axi_awprot;
  logic                          s_axi_wvalid;
  logic                          s_axi_wready;
  logic [31:0]                   s_axi_wdata;
  logic [3:0]                    s_axi_wstrb;
  logic                          s_axi_bvalid;
  logic                          s_axi_bready;
  logic [1:0]                    s_axi_bresp;
  logic                          s_axi_arvalid;
  logic                          s_axi_arready;
  logic [11:0]                   s_axi_araddr;
  logic [2:0]                    s_axi_arprot;
  logic                          s_axi_rvalid;
  logic                          s_axi_rready;
  logic [31:0]                   s_axi_rdata;
  logic [1:0]                    s_axi_rresp;
  logic                          scan_en;
  logic [CHAINS-1:0]             scan_in;
  logic [CHAINS-1:0]             scan_out;

  txeq dut (.*);

  always #0.4705 clk = ~clk;

  // Inputs of cycle c are set at the falling edge inside it, so that edge c samples them.
  int cycle = 1;
  int axi_edges_low = 0;
  int axi_first_low = 0;

  // scan_en is held low, because the check is of functional mode and a random scan_en would gate
  // aclk at random. rst_n is high for a few cycles before the reset, with known symbols, so that the
  // tiles' unknown coefficients make unknown codes that the reset must clear. After the reset the
  // symbols are unknown. An unknown symbol selects no coefficient in the lane, and with unknown
  // symbols alone a code register without reset would go unnoticed.
  initial begin
    scan_en = 1'b0;
    aclk_en = 1'b1;
    rst_n = 1'bx;
    s_axi_aresetn = 1'bx;
    sym_valid = 1'b1;
    random_symbols();
    bc_valid = 'x;
    bc_tag = 'x;
    bc_error = 'x;
    s_axi_awvalid = 'x;
    s_axi_awaddr = 'x;
    s_axi_awprot = 'x;
    s_axi_wvalid = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 'x;
    s_axi_arvalid = 'x;
    s_axi_araddr = 'x;
    s_axi_arprot = 'x;
    s_axi_rready = 'x;
    scan_in = 'x;
  end

  task automatic random_symbols();
    for (int word = 0; word < $bits(sym_data) / 32; word++) begin
      sym_data[32*word +: 32] = $urandom;
    end
  endtask

  // Each side gets random inputs once its own reset is over.
  task automatic random_core_inputs();
    sym_valid = $urandom;
    sym_data = 'x;
    bc_valid = $urandom;
    bc_tag = $urandom;
    bc_error = {2{$urandom}};
  endtask

  task automatic random_axi_inputs();
    s_axi_awvalid = $urandom;
    s_axi_awaddr = $urandom;
    s_axi_awprot = $urandom;
    s_axi_wvalid = $urandom;
    s_axi_wdata = $urandom;
    s_axi_wstrb = $urandom;
    s_axi_bready = $urandom;
    s_axi_arvalid = $urandom;
    s_axi_araddr = $urandom;
    s_axi_arprot = $urandom;
    s_axi_rready = $urandom;
  endtask

  // An aclk edge is a clk edge in whose cycle aclk_en is high.
  always @(posedge clk) begin
    if (aclk_en === 1'b1 && s_axi_aresetn === 1'b0) begin
      axi_edges_low++;
      if (axi_first_low == 0) begin
        axi_first_low = cycle;
      end
    end
    cycle++;
  end

  always @(negedge clk) begin
    aclk_en = ~aclk_en;
    if (cycle >= FIRST_LOW && cycle < FIRST_LOW + CORE_RESET_EDGES) begin
      rst_n = 1'b0;
    end else if (cycle >= FIRST_HIGH) begin
      rst_n = 1'b1;
    end
    if (cycle >= AXI_RESET_START && axi_edges_low < AXI_RESET_EDGES) begin
      s_axi_aresetn = 1'b0;
    end else if (axi_edges_low >= AXI_RESET_EDGES) begin
      s_axi_aresetn = 1'b1;
    end
    if (rst_n === 1'b1 && cycle >= FIRST_LOW + CORE_RESET_EDGES) begin
      random_core_inputs();
    end else begin
      random_symbols();
    end
    if (s_axi_aresetn === 1'b1) begin
      random_axi_inputs();
    end
  end

  // Checks, sampled at the falling edge of each cycle
  typedef struct {
    string name;
    int    from;
    int    checked;
    int    unknown;
    int    high;
    int    first_bad;
  } check_t;

  check_t checks [7];

  function automatic void note(int index, bit good, bit high);
    if (checks[index].from == 0 || cycle < checks[index].from) begin
      return;
    end
    checks[index].checked++;
    checks[index].high += high;
    if (!good) begin
      checks[index].unknown++;
      if (checks[index].first_bad == 0) begin
        checks[index].first_bad = cycle;
      end
    end
  endfunction

  initial begin
    static string names [7] = '{"bc_ready", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
                        "s_axi_rvalid", "code_data"};
    foreach (checks[index]) begin
      checks[index] = '{names[index], 0, 0, 0, 0, 0};
    end
    // The core state is reset at edge j+1 through the reset input register, and the tiles at j+3.
    // The AXI outputs are checked from the first aclk edge with s_axi_aresetn low.
    checks[0].from = FIRST_LOW + 2;
    checks[6].from = FIRST_LOW + 4;
  end

  always @(negedge clk) begin
    if (axi_first_low != 0 && checks[1].from == 0) begin
      for (int index = 1; index <= 5; index++) begin
        checks[index].from = axi_first_low + 1;
      end
    end
    note(0, !$isunknown(bc_ready), bc_ready === 1'b1);
    note(1, !$isunknown(s_axi_awready), s_axi_awready === 1'b1);
    note(2, !$isunknown(s_axi_wready), s_axi_wready === 1'b1);
    note(3, !$isunknown(s_axi_arready), s_axi_arready === 1'b1);
    note(4, !$isunknown(s_axi_bvalid), s_axi_bvalid === 1'b1);
    note(5, !$isunknown(s_axi_rvalid), s_axi_rvalid === 1'b1);
    note(6, code_data === ALL_MID, 1'b0);
  end

  // Summary
  initial begin
    int passed;
    int failed;
    wait (cycle == CYCLES);
    @(negedge clk);
    passed = 0;
    failed = 0;
    foreach (checks[index]) begin
      string what;
      what = index == 6 ? "not 32 in every lane" : "unknown";
      if (checks[index].checked > 0 && checks[index].unknown == 0) begin
        if (index == 6) begin
          $display("PASS %s: 32 in every lane in all %0d cycles from cycle %0d", checks[index].name,
                   checks[index].checked, checks[index].from);
        end else begin
          $display("PASS %s: known in all %0d cycles from cycle %0d, high in %0d", checks[index].name,
                   checks[index].checked, checks[index].from, checks[index].high);
        end
        passed++;
      end else begin
        $display("FAIL %s: %s in %0d of %0d cycles, first in cycle %0d", checks[index].name, what,
                 checks[index].unknown, checks[index].checked, checks[index].first_bad);
        failed++;
      end
    end
    $display("core reset sampled low at edges %0d to %0d, AXI reset at %0d aclk edges from edge %0d",
             FIRST_LOW, FIRST_LOW + CORE_RESET_EDGES - 1, axi_edges_low, axi_first_low);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("reset check failed");
    end
    $finish;
  end

endmodule
