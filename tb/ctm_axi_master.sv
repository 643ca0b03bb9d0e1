`timescale 1ns/1ps
// ============================================================================
// ctm_axi_master.sv    AXI4-Lite master and protocol monitor
// ============================================================================

module ctm_axi_master (
  input  logic        clk,
  input  logic        drive_clk,
  input  logic        rst_n,
  output logic [7:0]  axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [7:0]  axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  // Inputs change at the falling edge of drive_clk (sys_clk) inside the high
  // phase of clk (cfg_clk), a quarter period after the cfg_clk rising edge,
  // so that no input moves at any rising edge of either clock.

  bit        check_enable   = 1'b0;
  int        ready_delay    = 2;
  int        errors         = 0;
  realtime   write_accepted = 0.0;
  realtime   read_accepted  = 0.0;
  realtime   write_answered = 0.0;
  bit [31:0] random_state   = 32'h27d4eb2f;

  initial begin
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  end

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h165667b1;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR axi (%0t): %s", $time, message);
  endfunction

  task automatic wait_drive_point();
    @(posedge clk);
    @(negedge drive_clk);
  endtask

  function automatic int response_delay();
    if (ready_delay <= 0)
      return 0;
    return int'(next_random() % (ready_delay + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Write; the caller stands at a drive point
  // --------------------------------------------------------------------------
  // With lead above 0 the address goes out lead cycles ahead of the data,
  // below 0 the data goes first, and at 0 both go out together.

  task automatic write_apart(input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int lead,
                             output logic [1:0] response);
    bit address_done;
    bit data_done;
    int delay;
    int cycle;
    address_done = 1'b0;
    data_done    = 1'b0;
    cycle        = 0;
    axi_awaddr   = address;
    axi_wdata    = data;
    axi_wstrb    = strobe;
    axi_awvalid  = lead >= 0;
    axi_wvalid   = lead <= 0;
    while (!address_done || !data_done) begin
      @(posedge clk);
      if (!address_done && axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (!data_done && axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done)
        write_accepted = $realtime;
      cycle++;
      @(negedge drive_clk);
      if (address_done)
        axi_awvalid = 1'b0;
      else if (cycle >= -lead)
        axi_awvalid = 1'b1;
      if (data_done)
        axi_wvalid = 1'b0;
      else if (cycle >= lead)
        axi_wvalid = 1'b1;
    end

    delay = response_delay();
    repeat (delay)
      wait_drive_point();
    axi_bready     = 1'b1;
    write_answered = 0.0;
    do begin
      @(posedge clk);
      if (axi_bvalid === 1'b1 && write_answered == 0.0)
        write_answered = $realtime;
    end while (axi_bvalid !== 1'b1);
    response = axi_bresp;
    @(negedge drive_clk);
    axi_bready = 1'b0;
    if (response !== 2'b00)
      error($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic write_here(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response);
    write_apart(address, data, strobe, 0, response);
  endtask

  // --------------------------------------------------------------------------
  // Read, presented at once; the caller stands at a drive point
  // --------------------------------------------------------------------------

  task automatic read_here(input logic [7:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    int delay;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do
      @(posedge clk);
    while (axi_arready !== 1'b1);
    read_accepted = $realtime;
    @(negedge drive_clk);
    axi_arvalid = 1'b0;

    delay = response_delay();
    repeat (delay)
      wait_drive_point();
    axi_rready = 1'b1;
    do
      @(posedge clk);
    while (axi_rvalid !== 1'b1);
    data     = axi_rdata;
    response = axi_rresp;
    @(negedge drive_clk);
    axi_rready = 1'b0;
    if (response !== 2'b00)
      error($sformatf("read of %h answered %b", address, response));
    if ($isunknown(data))
      error($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  // --------------------------------------------------------------------------
  // Second write data offered early; the caller stands at a drive point
  // --------------------------------------------------------------------------
  // The data of the first write goes first and its address follows gap
  // cycles later. The data of the second write is valid from the cycle after
  // the first data was taken, so it waits on the bus while the first write
  // is still open.

  task automatic write_data_ahead(input logic [7:0] first_address,
                                  input logic [31:0] first_data,
                                  input logic [7:0] second_address,
                                  input logic [31:0] second_data, input int gap);
    bit first_data_done;
    bit first_address_done;
    bit first_answered;
    bit second_data_done;
    bit second_address_done;
    bit second_answered;
    int waited;
    first_data_done     = 1'b0;
    first_address_done  = 1'b0;
    first_answered      = 1'b0;
    second_data_done    = 1'b0;
    second_address_done = 1'b0;
    second_answered     = 1'b0;
    waited              = 0;
    axi_awaddr          = first_address;
    axi_wdata           = first_data;
    axi_wstrb           = 4'hf;
    axi_wvalid          = 1'b1;

    while (!second_answered) begin
      @(posedge clk);
      if (axi_wvalid && axi_wready === 1'b1) begin
        if (first_data_done)
          second_data_done = 1'b1;
        first_data_done = 1'b1;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        if (first_address_done)
          second_address_done = 1'b1;
        first_address_done = 1'b1;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        if (axi_bresp !== 2'b00)
          error($sformatf("write answered %b", axi_bresp));
        if (first_answered)
          second_answered = 1'b1;
        first_answered = 1'b1;
      end
      if (first_data_done)
        waited++;

      @(negedge drive_clk);
      axi_wvalid = !second_data_done;
      axi_wdata  = first_data_done ? second_data : first_data;
      axi_awaddr = first_answered ? second_address : first_address;
      if (!first_address_done)
        axi_awvalid = first_data_done && waited > gap;
      else
        axi_awvalid = first_answered && !second_address_done;
      axi_bready = first_address_done && !second_answered;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Queued accesses
  // --------------------------------------------------------------------------
  // Tests queue their accesses here and one process carries them out, which
  // keeps every call site small.

  typedef struct packed {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  request_t    requests [$];
  logic [31:0] answers  [int];
  int          issued   = 0;
  int          served   = 0;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] result);
    int ticket;
    ticket = issued;
    issued++;
    requests.push_back('{write: write, address: address, data: data, strobe: strobe});
    while (served <= ticket)
      @(posedge clk);
    result = answers[ticket];
    answers.delete(ticket);
  endtask

  initial begin
    request_t    request;
    logic [31:0] value;
    logic [1:0]  response;
    forever begin
      wait_drive_point();
      if (requests.size() > 0) begin
        request = requests.pop_front();
        value   = '0;
        if (request.write)
          write_here(request.address, request.data, request.strobe, response);
        else
          read_here(request.address, value, response);
        answers[served] = value;
        served++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Protocol monitor
  // --------------------------------------------------------------------------

  int          reset_cycles    = 0;
  int          run_cycles      = 0;
  logic        last_bvalid     = 1'b0;
  logic        last_bready     = 1'b0;
  logic [1:0]  last_bresp      = '0;
  logic        last_rvalid     = 1'b0;
  logic        last_rready     = 1'b0;
  logic [31:0] last_rdata      = '0;
  logic [1:0]  last_rresp      = '0;
  bit          address_taken   = 1'b0;
  bit          data_taken      = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      run_cycles = 0;
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end

    if (check_enable) begin
      if ((reset_cycles >= 4 || run_cycles == 1) &&
          (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
        error("ready while the register file is in reset");
      if (reset_cycles >= 4 && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
        error("response valid while the register file is in reset");
      if (rst_n && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        error("handshake outputs unknown");
      if (rst_n && run_cycles > 1) begin
        if (last_bvalid && !last_bready && (axi_bvalid !== 1'b1 || axi_bresp !== last_bresp))
          error("write response changed before it was taken");
        if (last_rvalid && !last_rready &&
            (axi_rvalid !== 1'b1 || axi_rdata !== last_rdata || axi_rresp !== last_rresp))
          error("read data changed before it was taken");
        if (axi_bvalid === 1'b1 && !last_bvalid && !(address_taken && data_taken))
          error($sformatf("write response with the address %0s and the data %0s",
                          address_taken ? "taken" : "not taken",
                          data_taken ? "taken" : "not taken"));
      end
    end

    // Handshakes of the write in progress
    if (!rst_n || (axi_bvalid === 1'b1 && !last_bvalid)) begin
      address_taken = 1'b0;
      data_taken    = 1'b0;
    end
    if (axi_awvalid && axi_awready === 1'b1)
      address_taken = 1'b1;
    if (axi_wvalid && axi_wready === 1'b1)
      data_taken = 1'b1;

    last_bvalid = axi_bvalid;
    last_bready = axi_bready;
    last_bresp  = axi_bresp;
    last_rvalid = axi_rvalid;
    last_rready = axi_rready;
    last_rdata  = axi_rdata;
    last_rresp  = axi_rresp;
  end

endmodule
