// AHB-Lite slave

module tkx_ahb_slave (
  input  logic hclk,
  input  logic rst_n,

  // Use word addresses, treat SEQ like NONSEQ and keep only the written bits that have a field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic core_reset_n,
  input  logic results_valid,

  output logic        req,
  output logic [12:2] req_address,
  output logic        req_write,
  output logic [2:0]  req_write_data,
  input  logic        ack,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h544B_5801;
  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] FABRIC_STATUS_ADDRESS = 13'h004;
  localparam logic [12:0] IRQ_ENABLE_ADDRESS = 13'h008;
  localparam logic [12:0] CONTROL_ADDRESS = 13'h010;
  localparam logic [12:0] DRAIN_CYCLES_ADDRESS = 13'h020;
  localparam logic [12:0] SNAP_FIRST_ADDRESS = 13'h040;
  localparam logic [12:0] SNAP_LAST_ADDRESS = 13'h054;
  localparam logic [12:0] RESULT_LAST_ADDRESS = 13'h1FF4;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    ERROR
  } state_t;

  logic core_running;
  logic results_seen;
  logic ack_seen;

  logic address_phase;
  logic window_phase;
  logic decode_phase;
  logic [12:0] address;
  logic write;
  logic size_ok;
  logic fabric_side;
  logic core_side;
  logic [31:0] fabric_value;
  logic request_start;

  logic [1:0] phase_seen_q;
  logic [12:2] phase_address_q;
  logic phase_write_q;
  logic [2:0] phase_size_q;
  logic held_q;

  state_t state_q;
  logic [1:0] settle_q;
  logic hreadyout_q;
  logic hresp_q;
  logic [31:0] hrdata_q;
  logic irq_enable_q;
  logic irq_write_q;
  logic irq_q;
  logic req_q;
  logic [12:2] transfer_address_q;
  logic transfer_write_q;

  // Synchronize the core state and the handshake
  tkx_sync u_core_reset_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .data_in(core_reset_n),
    .data_out(core_running)
  );

  tkx_sync u_results_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .data_in(results_valid),
    .data_out(results_seen)
  );

  // Start busy after a fabric reset, so a request the core may still answer is waited out
  tkx_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .data_in(ack),
    .data_out(ack_seen)
  );

  // Register every address phase without reset
  // The bus can complete an address phase in the two cycles in which the fabric reset synchronizer still holds
  // this slave in reset. These flops take it all the same, and the first cycle out of reset looks back at them.
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge hclk) begin
    phase_seen_q <= {phase_seen_q[0], address_phase};
    if (address_phase) begin
      phase_address_q <= ahb_haddr[12:2];
      phase_write_q <= ahb_hwrite;
      phase_size_q <= ahb_hsize;
    end
  end

  assign window_phase = !settle_q[0] && phase_seen_q != 2'b00;

  // Decode the bus's address phase, or the one held while the slave settled
  assign decode_phase = settle_q[1] && (held_q || address_phase);
  assign address = held_q ? {phase_address_q, 2'b00} : {ahb_haddr[12:2], 2'b00};
  assign write = held_q ? phase_write_q : ahb_hwrite;
  assign size_ok = (held_q ? phase_size_q : ahb_hsize) == 3'b010;
  assign fabric_side = address == ID_ADDRESS || address == FABRIC_STATUS_ADDRESS || address == IRQ_ENABLE_ADDRESS;
  assign core_side = (address >= CONTROL_ADDRESS && address <= DRAIN_CYCLES_ADDRESS)
                     || (address >= SNAP_FIRST_ADDRESS && address <= SNAP_LAST_ADDRESS)
                     || (address[12] && address <= RESULT_LAST_ADDRESS);

  // Read the fabric-side registers, forwarding a write still in its data phase
  always_comb begin
    fabric_value = '0;
    if (!write) begin
      case (address)
        ID_ADDRESS: fabric_value = ID_VALUE;
        FABRIC_STATUS_ADDRESS: fabric_value[1:0] = {results_seen, ~core_running};
        IRQ_ENABLE_ADDRESS: fabric_value[0] = irq_write_q ? ahb_hwdata[0] : irq_enable_q;
        default: fabric_value = '0;
      endcase
    end
  end

  assign request_start = state_q == CORE && core_running && !req_q && !ack_seen;

  // Step the transfer, holding hreadyout low after reset until the synchronized core state is valid
  // An address phase that comes before then is held and decoded once the slave has settled.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      settle_q <= 2'b00;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      irq_enable_q <= 1'b0;
      irq_write_q <= 1'b0;
      irq_q <= 1'b0;
      req_q <= 1'b0;
      transfer_address_q <= '0;
      transfer_write_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      irq_q <= irq_enable_q & results_seen;
      settle_q <= {settle_q[0], 1'b1};
      case (state_q)
        IDLE: begin
          hreadyout_q <= settle_q[1];
          hresp_q <= 1'b0;
          irq_write_q <= 1'b0;
          if (irq_write_q) begin
            irq_enable_q <= ahb_hwdata[0];
          end
          if (!settle_q[1] && (address_phase || window_phase)) begin
            held_q <= 1'b1;
          end
          if (decode_phase) begin
            held_q <= 1'b0;
            if (!size_ok || (core_side && !core_running)) begin
              state_q <= ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (core_side) begin
              state_q <= CORE;
              hreadyout_q <= 1'b0;
              transfer_address_q <= address[12:2];
              transfer_write_q <= write;
            end else begin
              hrdata_q <= fabric_value;
              irq_write_q <= write && fabric_side && address == IRQ_ENABLE_ADDRESS;
            end
          end
        end
        CORE: begin
          if (!core_running) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
            req_q <= 1'b0;
          end else if (request_start) begin
            req_q <= 1'b1;
          end else if (req_q && ack_seen) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q <= transfer_write_q ? '0 : read_data;
            req_q <= 1'b0;
          end
        end
        ERROR: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields without reset, so a fabric reset cannot change a request the core has seen
  always_ff @(posedge hclk) begin
    if (request_start) begin
      req_address <= transfer_address_q;
      req_write <= transfer_write_q;
      req_write_data <= ahb_hwdata[2:0];
    end
  end

  assign req = req_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign ahb_irq = irq_q;

endmodule
