`timescale 1ns/1ps

// AHB-Lite master with a transfer queue, another slave's wait states and response checks
module cce_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  import cce_tb_pkg::*;

  localparam int LOG_SIZE = 4096;
  localparam int HUNG_CYCLES = 400;

  ahb_xfer_t log_entry [LOG_SIZE];
  int issued = 0;
  int pending [$];

  // Bus state as sampled at each edge
  int  address_index = -1;
  bit  address_sel = 0;
  bit  address_real = 0;
  int  data_index = -1;
  bit  data_ours = 0;
  bit  data_real = 0;
  bit  error_first = 0;
  int  other_waits_left = 0;
  int  gap_index = -1;
  int  gap_left = 0;
  int  reset_left = 0;
  int  wait_cycles = 0;
  bit  checking = 0;
  bit  random_idle = 1;

  // Combined HREADY seen by every slave
  // The data phase owner decides it. Both select registers are written with
  // nonblocking assignments so that the DUT samples the value of the cycle.
  logic owner_ours = 0;
  logic other_ready = 1;
  assign hready = owner_ours ? hreadyout : other_ready;

  initial begin
    hresetn = 0;
    hsel    = 0;
    haddr   = 0;
    htrans  = HTRANS_IDLE;
    hwrite  = 0;
    hsize   = HSIZE_WORD;
    hburst  = HBURST_SINGLE;
    hprot   = 4'b0011;
    hwdata  = 0;
  end

  // Address phase drive
  function automatic void drive_idle();
    bit select;
    select = random_idle ? chance(50) : 1'b0;
    hsel   <= select;
    address_sel = select;
    haddr  <= random_idle ? 12'(random32()) : 12'h0;
    htrans <= HTRANS_IDLE;
    hwrite <= random_idle ? chance(50) : 1'b0;
    hsize  <= random_idle ? 3'(random32()) : HSIZE_WORD;
    hburst <= HBURST_SINGLE;
    hprot  <= 4'(random32());
    address_index = -1;
    address_real  = 0;
  endfunction

  function automatic void drive_next();
    int index;
    if (pending.size() == 0) begin
      drive_idle();
      return;
    end
    index = pending[0];
    if (gap_index != index) begin
      gap_index = index;
      gap_left  = log_entry[index].idle_before;
    end
    if (gap_left > 0) begin
      gap_left--;
      drive_idle();
      return;
    end
    void'(pending.pop_front());
    hsel   <= log_entry[index].sel;
    haddr  <= log_entry[index].addr;
    htrans <= log_entry[index].trans;
    hwrite <= log_entry[index].write;
    hsize  <= log_entry[index].size;
    hburst <= log_entry[index].burst;
    hprot  <= log_entry[index].prot;
    address_index = index;
    address_sel   = log_entry[index].sel;
    address_real  = log_entry[index].trans == HTRANS_NONSEQ || log_entry[index].trans == HTRANS_SEQ;
  endfunction

  function automatic void abort_phases();
    if (address_index >= 0) begin
      log_entry[address_index].aborted = 1;
      log_entry[address_index].done    = 1;
    end
    if (data_index >= 0) begin
      log_entry[data_index].aborted = 1;
      log_entry[data_index].done    = 1;
    end
    address_index = -1;
    address_real  = 0;
    data_index    = -1;
    data_real     = 0;
    error_first   = 0;
  endfunction

  always @(posedge hclk) begin
    bit ready_now;
    bit next_owner;
    ready_now  = hready;
    next_owner = owner_ours;

    if (reset_left > 1) begin
      // Fabric reset: the master drops what is on the bus
      hresetn <= 0;
      reset_left--;
      abort_phases();
      hsel   <= 0;
      htrans <= HTRANS_IDLE;
      address_sel = 0;
      next_owner = 0;
      other_ready <= 1;
      other_waits_left = 0;
    end else if (reset_left == 1) begin
      // Release, with the first address phase in the same cycle
      hresetn <= 1;
      reset_left = 0;
      checking   = 1;
      next_owner = 0;
      drive_next();
    end else if (hresetn) begin

      // Data phase in the cycle that ends at this edge
      if (data_ours && data_real) begin
        wait_cycles++;
        if (wait_cycles > HUNG_CYCLES)
          fail($sformatf("AHB transfer to %s hung without a response", reg_name(log_entry[data_index].addr)));
        if (!hreadyout && hresp) begin
          if (error_first) fail("AHB ERROR response held its first cycle for more than one cycle");
          error_first = 1;
        end else if (hreadyout && hresp) begin
          if (!error_first) fail($sformatf("AHB ERROR response to %s without its first cycle", reg_name(log_entry[data_index].addr)));
          log_entry[data_index].error = 1;
          log_entry[data_index].done  = 1;
          log_entry[data_index].t_end = $realtime;
          error_first = 0;
        end else if (hreadyout) begin
          if (error_first) fail("AHB ERROR response ended with OKAY");
          log_entry[data_index].rdata = hrdata;
          log_entry[data_index].done  = 1;
          log_entry[data_index].t_end = $realtime;
        end else if (error_first) begin
          fail("AHB ERROR response with a wait state between its two cycles");
        end
      end else if (data_ours && checking) begin
        if (!hreadyout || hresp) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      end else if (!data_ours && data_index >= 0 && ready_now) begin
        log_entry[data_index].done  = 1;
        log_entry[data_index].t_end = $realtime;
      end
      if (data_index >= 0 && !data_real && data_ours) begin
        log_entry[data_index].done  = 1;
        log_entry[data_index].t_end = $realtime;
      end

      // Address phase moves on
      if (ready_now) begin
        data_index = address_index;
        data_real  = address_real;
        data_ours  = address_sel;
        wait_cycles = 0;
        if (address_index >= 0) log_entry[address_index].t_accept = $realtime;
        if (address_index >= 0 && log_entry[address_index].write && address_real)
          hwdata <= log_entry[address_index].wdata;
        else
          hwdata <= random32();
        if (!address_sel && address_real) other_waits_left = log_entry[address_index].other_waits;
        else other_waits_left = 0;
        next_owner = address_sel;
        drive_next();
      end

      // Wait states of the other slave
      if (!next_owner && other_waits_left > 0) begin
        other_ready <= 0;
        other_waits_left--;
      end else begin
        other_ready <= 1;
      end
    end
    owner_ours <= next_owner;
  end

  // Transfer interface
  // Tasks that wait on hclk live in the testbench, which calls these functions.
  function automatic ahb_xfer_t word(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_xfer_t x;
    x.sel         = 1;
    x.addr        = addr;
    x.write       = write;
    x.size        = HSIZE_WORD;
    x.trans       = HTRANS_NONSEQ;
    x.burst       = HBURST_SINGLE;
    x.prot        = 4'(random32());
    x.wdata       = wdata;
    x.idle_before = 0;
    x.other_waits = 0;
    x.done        = 0;
    x.aborted     = 0;
    x.error       = 0;
    x.rdata       = 0;
    x.t_accept    = 0;
    x.t_end       = 0;
    return x;
  endfunction

  function automatic int push(ahb_xfer_t x);
    int index;
    index = issued % LOG_SIZE;
    issued++;
    x.done    = 0;
    x.aborted = 0;
    x.error   = 0;
    log_entry[index] = x;
    pending.push_back(index);
    return index;
  endfunction

  function automatic void start_bus_reset(int cycles);
    reset_left = cycles + 1;
  endfunction

endmodule
