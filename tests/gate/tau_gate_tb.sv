// Gate-level reset and start-up bench

`timescale 1ns/1ps

module tau_gate_tb;

  localparam real CLK_HALF_NS = 0.4455;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_EDGES = 3;
  localparam int LATENCY_LIMIT = 384;
  localparam logic [31:0] ID_VALUE = 32'h5441_5501;

  // Expected words of the test event, from the reference model
  localparam logic [31:0] FIRST_WORD = 32'h3e85_1ad0;
  localparam logic [31:0] SECOND_WORD = 32'h0641_4a70;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic tower_valid;
  logic tower_start;
  logic [319:0] tower_data;
  wire cand_valid;
  wire cand_last;
  wire [31:0] cand_data;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [176:0] scan_out;

  int errors;
  int clk_edges;
  int axi_edges;
  int core_release_edge;
  int axi_release_edge;
  int words_seen;
  logic [31:0] words [12];
  bit words_last [12];
  int unknown_data_cycles;

  tau_top dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .tower_valid  (tower_valid),
    .tower_start  (tower_start),
    .tower_data   (tower_data),
    .cand_valid   (cand_valid),
    .cand_last    (cand_last),
    .cand_data    (cand_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_enable  (1'b0),
    .scan_in      (177'd0),
    .scan_out     (scan_out)
  );

  // Generate clk and axi_clk from one process, so that their rising edges share a time step
  initial begin
    bit phase;
    clk = 1'b0;
    axi_clk = 1'b0;
    phase = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      axi_clk = ~phase;
      #(CLK_HALF_NS);
      clk = 1'b0;
      phase = ~phase;
    end
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
  end

  function automatic bit known(logic [63:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("gate: ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Check the control outputs on each falling edge of clk
  always @(negedge clk) begin
    bit core_active;
    bit axi_active;
    core_active = clk_edges >= RESET_EDGES && clk_edges < core_release_edge + RESET_EDGES;
    axi_active = axi_edges >= RESET_EDGES && axi_edges < axi_release_edge + RESET_EDGES;

    if (clk_edges >= RESET_EDGES) begin
      if (!known({cand_valid, cand_last})) begin
        fail($sformatf("cand_valid %b cand_last %b", cand_valid, cand_last));
      end else if (core_active && (cand_valid || cand_last)) begin
        fail("candidate output during the core reset");
      end
      if (!known(cand_data)) begin
        unknown_data_cycles++;
      end
    end

    if (axi_edges >= RESET_EDGES) begin
      if (!known({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp})) begin
        fail($sformatf("AXI awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                       s_axi_bresp, s_axi_rresp));
      end else if (axi_active && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI ready or valid during the AXI reset");
      end
    end

    // Collect candidate words once the core reset has acted
    if (clk_edges >= RESET_EDGES && cand_valid === 1'b1) begin
      if (words_seen < 12) begin
        words[words_seen] = cand_data;
        words_last[words_seen] = cand_last;
      end
      words_seen++;
    end
  end

  // Read one register, holding rready until the response
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ready;
    int waited;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      ready = s_axi_arready === 1'b1;
      @(negedge axi_clk);
      waited++;
    end while (!ready && waited < 50);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 100) begin
      @(negedge axi_clk);
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    if (waited >= 100) begin
      fail($sformatf("no read response for address 0x%03h", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    $display("gate: %s reads 0x%08h, response %b", name, data, response);
    if (data !== expected || response !== 2'b00) begin
      fail($sformatf("%s read 0x%08h response %b, expected 0x%08h OKAY", name, data, response, expected));
    end
  endtask

  // Tower value of the test event at one phi row and eta column
  function automatic logic [9:0] tower_at(int phi, int eta);
    if (phi == 10 && eta == 20) return 10'd100;
    if (phi == 40 && eta == 53) return 10'd700;
    if (phi == 41 && eta == 53) return 10'd300;
    return 10'd0;
  endfunction

  task automatic send_event();
    for (int beat = 0; beat < 144; beat++) begin
      @(negedge clk);
      tower_valid = 1'b1;
      tower_start = beat == 0;
      for (int tower = 0; tower < 32; tower++) begin
        tower_data[10 * tower +: 10] = tower_at(beat / 2, 32 * (beat % 2) + tower);
      end
    end
    @(negedge clk);
    tower_valid = 1'b0;
    tower_start = 1'b0;
    tower_data = '0;
  endtask

  initial begin
    int waited;
    errors = 0;
    clk_edges = 0;
    axi_edges = 0;
    words_seen = 0;
    unknown_data_cycles = 0;
    core_release_edge = 1 << 30;
    axi_release_edge = 1 << 30;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tower_valid = 1'b0;
    tower_start = 1'b0;
    tower_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    // Show the start state, then hold both resets and release them between clock edges
    #(CLK_HALF_NS / 2);
    $display("gate: start state cand_valid %b cand_last %b awready %b wready %b arready %b bvalid %b rvalid %b",
             cand_valid, cand_last, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
    $display("gate: both resets low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release_edge = clk_edges;
    axi_release_edge = axi_edges;
    repeat (8) @(negedge clk);
    $display("gate: resets released at clk edge %0d, axi_clk edge %0d", core_release_edge, axi_release_edge);

    // Read the identification and the core status
    expect_register(12'h000, ID_VALUE, "ID");
    expect_register(12'h018, 32'h0000_0000, "STATUS");
    expect_register(12'h020, 32'h0000_0000, "EVENT_COUNT");

    // Send one event and wait for its twelve words
    $display("gate: sending one event at clk edge %0d", clk_edges);
    send_event();
    waited = 0;
    while (words_seen < 12 && waited < LATENCY_LIMIT + 20) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    $display("gate: %0d candidate words, the last %0d cycles after the last beat", words_seen, waited);
    if (words_seen != 12) begin
      fail($sformatf("%0d candidate words, expected 12", words_seen));
    end
    for (int word = 0; word < 12 && word < words_seen; word++) begin
      logic [31:0] expected;
      expected = (word == 0) ? FIRST_WORD : (word == 1) ? SECOND_WORD : 32'h0;
      if (words[word] !== expected || words_last[word] !== (word == 11)) begin
        fail($sformatf("word %0d is 0x%08h last %b, expected 0x%08h last %b",
                       word, words[word], words_last[word], expected, word == 11));
      end
    end
    expect_register(12'h020, 32'h0000_0001, "EVENT_COUNT");
    expect_register(12'h01c, 32'h0000_0000, "ERROR");

    if (unknown_data_cycles > 0) begin
      $display("gate: note: cand_data had unknown bits in %0d cycles", unknown_data_cycles);
    end
    $display("gate: %0d errors at clk edge %0d", errors, clk_edges);
    if (errors == 0) begin
      $display("GATE PASS");
    end else begin
      $display("GATE FAIL");
    end
    $finish;
  end

endmodule
