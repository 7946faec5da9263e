// AHB-Lite slave on hclk and the fabric side of the register crossing. A transfer that can
// reach the registers loads the held address, direction and write data, raises the request
// and waits for the synchronized acknowledge, which brings back an error flag and the read
// data from the core side. Bad sizes, misaligned addresses and a core held in reset are
// answered with ERROR at once.
module cce_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_reset_n,
  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic        held_write_data,
  input  logic        acknowledge,
  input  logic        access_error,
  input  logic [31:0] read_data
);
  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic core_running;
  logic acknowledge_sync;

  cce_sync u_reset_sync (
    .clk     (hclk),
    .data_in (core_reset_n),
    .data_out(core_running)
  );

  cce_sync u_acknowledge_sync (
    .clk     (hclk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // Address phase
  logic selected;
  logic refused;
  logic begin_request;
  logic complete;

  assign selected = state == IDLE && hsel && htrans[1] && hready;
  assign refused = hsize != 3'b010 || haddr[1:0] != 2'b00 || !core_running;
  assign begin_request = state == START && !acknowledge_sync;
  assign complete = state == WAIT && acknowledge_sync;

  // Response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (selected && refused) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (selected) begin
            state <= START;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        START: begin
          if (begin_request) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (complete) begin
            request <= 1'b0;
            if (access_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end
        default: begin
          // Ready for the second cycle of the ERROR response
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Address phase registers and held data, not reset
  logic [9:0] address;
  logic write;
  logic address_clk;
  logic held_clk;
  logic read_clk;

  cce_clock_gate u_address_gate (
    .clk        (hclk),
    .enable     (selected),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  cce_clock_gate u_held_gate (
    .clk        (hclk),
    .enable     (begin_request),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  cce_clock_gate u_read_gate (
    .clk        (hclk),
    .enable     (complete),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= haddr[11:2];
    write <= hwrite;
  end

  // Write data is on the bus for the whole data phase. Only bit 0 (count_enable) has an
  // effect in any register, so only that bit crosses.
  always_ff @(posedge held_clk) begin
    held_address <= address;
    held_write <= write;
    held_write_data <= hwdata[0];
  end

  always_ff @(posedge read_clk) begin
    hrdata <= read_data;
  end
endmodule
