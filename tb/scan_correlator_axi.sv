// AXI4-Lite master for the configuration port, with protocol checks.
`timescale 1ns/1ps

module scan_correlator_axi (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [7:0]  cfg_awaddr,
  output logic [2:0]  cfg_awprot,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,

  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [7:0]  cfg_araddr,
  output logic [2:0]  cfg_arprot,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp
);

  localparam int TIMEOUT_CYCLES = 200;
  localparam realtime HOLD = 0.1;

  // SETTINGS
  int unsigned random_state = 32'h3c6e_f372;
  int ready_percent = 70;
  bit checking = 0;

  // STATUS
  int errors = 0;
  longint cycle = 0;
  longint write_cycle = 0;    // cycle in which the last write was taken
  longint read_cycle = 0;     // cycle in which the last read address was taken

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR axi at %0t: %s", $realtime, text);
  endfunction

  initial begin
    cfg_awvalid = 0;
    cfg_awaddr = 0;
    cfg_awprot = 0;
    cfg_wvalid = 0;
    cfg_wdata = 0;
    cfg_wstrb = 0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = 0;
    cfg_arprot = 0;
    cfg_rready = 0;
  end

  // WRITE
  // Signals change a little after the clock edge. Verilator runs a nonblocking assignment in a
  // task called from an initial block as a blocking one, which would race the design's flops.
  // A positive skew offers the address that many cycles before the data, a negative one the
  // data first. With hold_response the B channel is left waiting until a reset ends it.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                       input int skew = 0, input bit hold_response = 0);
    int address_waited;
    int data_waited;
    int waited;

    address_waited = 0;
    data_waited = 0;
    fork
      begin
        if (skew < 0)
          repeat (-skew) @(posedge clk_cfg);
        #(HOLD);
        cfg_awvalid = 1;
        cfg_awaddr = address;
        cfg_awprot = 3'(random_next());
        do begin
          @(posedge clk_cfg);
          address_waited++;
        end while (!cfg_awready && rst_cfg_n && address_waited < TIMEOUT_CYCLES);
        #(HOLD);
        cfg_awvalid = 0;
      end
      begin
        if (skew > 0)
          repeat (skew) @(posedge clk_cfg);
        #(HOLD);
        cfg_wvalid = 1;
        cfg_wdata = data;
        cfg_wstrb = strobe;
        do begin
          @(posedge clk_cfg);
          data_waited++;
        end while (!cfg_wready && rst_cfg_n && data_waited < TIMEOUT_CYCLES);
        #(HOLD);
        cfg_wvalid = 0;
      end
    join
    if (!rst_cfg_n)
      return;
    if (address_waited >= TIMEOUT_CYCLES || data_waited >= TIMEOUT_CYCLES) begin
      fail($sformatf("write to 0x%02h not taken", address));
      return;
    end

    if (hold_response) begin
      cfg_bready = 0;
      wait (!rst_cfg_n);
      return;
    end
    cfg_bready = chance(ready_percent);
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      waited++;
      if (!rst_cfg_n || (cfg_bvalid && cfg_bready))
        break;
      if (waited >= TIMEOUT_CYCLES) begin
        fail($sformatf("no write response for 0x%02h", address));
        break;
      end
      #(HOLD);
      cfg_bready = chance(ready_percent);
    end
    #(HOLD);
    cfg_bready = 0;
  endtask

  // READ
  task automatic read(input logic [7:0] address, output logic [31:0] data, input bit hold_response = 0);
    int waited;

    data = 0;
    #(HOLD);
    cfg_arvalid = 1;
    cfg_araddr = address;
    cfg_arprot = 3'(random_next());
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!cfg_arready && rst_cfg_n && waited < TIMEOUT_CYCLES);
    #(HOLD);
    cfg_arvalid = 0;
    if (!rst_cfg_n)
      return;
    if (waited >= TIMEOUT_CYCLES) begin
      fail($sformatf("read of 0x%02h not taken", address));
      return;
    end

    if (hold_response) begin
      cfg_rready = 0;
      wait (!rst_cfg_n);
      return;
    end
    cfg_rready = chance(ready_percent);
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      waited++;
      if (!rst_cfg_n)
        break;
      if (cfg_rvalid && cfg_rready) begin
        data = cfg_rdata;
        break;
      end
      if (waited >= TIMEOUT_CYCLES) begin
        fail($sformatf("no read data for 0x%02h", address));
        break;
      end
      #(HOLD);
      cfg_rready = chance(ready_percent);
    end
    #(HOLD);
    cfg_rready = 0;
  endtask

  // PROTOCOL CHECKS
  int          writes_open = 0;
  int          reads_open = 0;
  logic        b_waiting = 0;
  logic [1:0]  b_held = 0;
  logic        r_waiting = 0;
  logic [33:0] r_held = 0;

  always @(posedge clk_cfg) begin
    bit write_address_taken;
    bit write_data_taken;

    cycle++;
    write_address_taken = cfg_awvalid && cfg_awready;
    write_data_taken = cfg_wvalid && cfg_wready;

    if (checking && !rst_cfg_n) begin
      if (cfg_awready || cfg_wready || cfg_arready)
        fail("a ready signal is high during the configuration reset");
      if (cfg_bvalid || cfg_rvalid)
        fail("a response is offered during the configuration reset");
    end

    if (checking && rst_cfg_n) begin
      if (cfg_awready != cfg_wready)
        fail($sformatf("cfg_awready %0d and cfg_wready %0d differ", cfg_awready, cfg_wready));
      if (cfg_awready && !(cfg_awvalid && cfg_wvalid))
        fail("cfg_awready high without both write valids");
      if (write_address_taken != write_data_taken)
        fail($sformatf("write address and data taken apart (address %0d, data %0d)", write_address_taken, write_data_taken));
      if (write_address_taken && writes_open > int'(cfg_bvalid && cfg_bready))
        fail("a write was taken before the previous one was answered");
      if (cfg_bvalid && cfg_bresp != 0)
        fail($sformatf("bresp %0d", cfg_bresp));
      if (cfg_rvalid && cfg_rresp != 0)
        fail($sformatf("rresp %0d", cfg_rresp));
      if (b_waiting && (!cfg_bvalid || cfg_bresp != b_held))
        fail("write response dropped or changed before it was taken");
      if (r_waiting && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != r_held))
        fail("read data dropped or changed before it was taken");
      if (cfg_bvalid && cfg_bready && writes_open == 0)
        fail("write response with no write open");
      if (cfg_rvalid && cfg_rready && reads_open == 0)
        fail("read data with no read open");
    end

    if (rst_cfg_n) begin
      if (write_address_taken && write_data_taken) begin
        writes_open++;
        write_cycle = cycle;
      end
      if (cfg_arvalid && cfg_arready) begin
        reads_open++;
        read_cycle = cycle;
      end
      if (cfg_bvalid && cfg_bready && writes_open > 0)
        writes_open--;
      if (cfg_rvalid && cfg_rready && reads_open > 0)
        reads_open--;
    end
    b_waiting = rst_cfg_n && cfg_bvalid && !cfg_bready;
    b_held = cfg_bresp;
    r_waiting = rst_cfg_n && cfg_rvalid && !cfg_rready;
    r_held = {cfg_rresp, cfg_rdata};
  end

  // A configuration reset ends open transactions without a response.
  always @(negedge rst_cfg_n) begin
    writes_open = 0;
    reads_open = 0;
    b_waiting = 0;
    r_waiting = 0;
  end

endmodule
