// ----------------------------------------------------------------------------
// peqt_ahb.sv    AHB-Lite slave and fabric registers
// ----------------------------------------------------------------------------

module peqt_ahb
  import peqt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  // BUSY is answered as IDLE
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Bursts and protection are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  input  logic [3:0]  event_flags
);

  localparam logic [15:0] TAP_WINDOW_END = ADDR_TAP_WINDOW + 16'(SLOTS * 128);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic       acknowledge_seen;
  logic       core_running;
  logic [3:0] event_seen;
  logic       core_in_reset;

  // After a fabric reset the acknowledge counts as high until it has been
  // sampled low, so that an acknowledge of an abandoned access still on its
  // way from the core is never taken for the answer to a new request.
  peqt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  peqt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  peqt_sync #(
    .WIDTH (4)
  ) u_event_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (event_flags),
    .data_out (event_seen)
  );

  assign core_in_reset = ~core_running;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic take;
  logic word_access;
  logic fabric_space;
  logic control_space;
  logic report_space;
  logic tap_space;
  logic core_space;
  logic writable;
  logic transfer_error;
  logic reject;
  logic core_accept;
  logic fabric_read;
  logic fabric_write;

  assign take         = hsel & hready & htrans[1];
  assign word_access  = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // ID, STATUS and IRQ_ENABLE
  assign fabric_space  = (haddr[15:4] == ADDR_ID[15:4]) & (haddr[3:2] != 2'b11);
  // EVENT_CLEAR to SLOT_CLEAR, writable
  assign control_space = haddr[15:4] == ADDR_EVENT_CLEAR[15:4];
  // LAST_BURST to CORE_STATUS, read only
  assign report_space  = haddr[15:4] == ADDR_LAST_BURST[15:4];
  assign tap_space     = (haddr >= ADDR_TAP_WINDOW) & (haddr < TAP_WINDOW_END) &
                         (haddr[6:2] < 5'(TAPS));
  assign core_space    = control_space | report_space | tap_space;

  assign writable       = control_space | (haddr[15:2] == ADDR_IRQ_ENABLE[15:2]);
  assign transfer_error = ~word_access | ~(fabric_space | core_space) | (hwrite & ~writable);
  assign reject         = transfer_error | (core_space & core_in_reset);
  // While the fabric end is in reset, its synchronized release on the first
  // two edges after hresetn rises included, hreadyout is held high; rst_n
  // keeps the holding registers, which the core end may still be reading
  // for an access it had started, from loading a transfer presented then.
  assign core_accept    = hreadyout & take & core_space & ~reject & rst_n;
  assign fabric_read    = hreadyout & take & fabric_space & ~transfer_error & ~hwrite;
  assign fabric_write   = hreadyout & take & fabric_space & ~transfer_error & hwrite;

  // ==========================================================================
  // Fabric registers
  // ==========================================================================

  logic       irq_enable_write;
  logic       irq_enable_clk;
  logic [3:0] irq_enable;
  logic [3:0] irq_enable_next;

  // Write data arrives in the data phase, one cycle after the decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_write <= 1'b0;
    end else begin
      irq_enable_write <= fabric_write;
    end
  end

  peqt_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (irq_enable_write),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= hwdata[3:0];
    end
  end

  // A read right behind the write returns the new value
  assign irq_enable_next = irq_enable_write ? hwdata[3:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(event_seen & irq_enable);
    end
  end

  // ==========================================================================
  // Transfer sequencing
  // ==========================================================================

  // hreadyout and hresp are the state: ready (1x), first ERROR cycle (01)
  // and waiting for the core (00). data_phase marks the cycle in which the
  // write data of a core access is on hwdata.
  logic data_phase;
  logic waiting;
  logic answer;

  assign waiting = ~hreadyout & ~hresp;
  assign answer  = access_request & acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout      <= 1'b1;
      hresp          <= 1'b0;
      data_phase     <= 1'b0;
      access_request <= 1'b0;
    end else if (hreadyout) begin
      hreadyout  <= ~(take & (reject | core_space));
      hresp      <= take & reject;
      data_phase <= core_accept & hwrite;
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else begin
      data_phase <= 1'b0;
      if (core_in_reset) begin
        hresp          <= 1'b1;
        access_request <= 1'b0;
      end else if (answer) begin
        hreadyout      <= ~access_error;
        hresp          <= access_error;
        access_request <= 1'b0;
      end else if (~data_phase & ~acknowledge_seen) begin
        access_request <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] fabric_read_data;
  logic        core_read_done;

  always_comb begin
    case (haddr[3:2])
      ADDR_ID[3:2]:         fabric_read_data = ID_VALUE;
      ADDR_STATUS[3:2]:     fabric_read_data = {23'd0, core_in_reset, 4'd0, event_seen};
      ADDR_IRQ_ENABLE[3:2]: fabric_read_data = {28'd0, irq_enable_next};
      default:              fabric_read_data = '0;
    endcase
  end

  assign core_read_done = waiting & answer & ~core_in_reset & ~access_error & ~access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (fabric_read) begin
      hrdata <= fabric_read_data;
    end else if (core_read_done) begin
      hrdata <= access_read_data;
    end else begin
      hrdata <= '0;
    end
  end

  // ==========================================================================
  // Access holding registers
  // ==========================================================================

  // These flops carry no reset. An asynchronous reset could change bits that
  // the core end is still sampling, so they only change on a clean edge.
  logic        address_clk;
  logic        data_clk;
  logic [12:0] held_address;

  peqt_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (core_accept),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_write <= hwrite;
    held_address <= haddr[14:2];
  end

  // Forwarded addresses are word aligned and below 0x8000
  assign access_address = {1'b0, held_address, 2'b00};

  peqt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_phase),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_write_data <= hwdata;
  end

endmodule
