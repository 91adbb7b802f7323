// AHB-Lite slave and fabric side of the register bridge.
module erc_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,         // reset synchronizer output, asserted with the pin

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,        // IDLE and BUSY look alike to this slave
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_data,
  input  logic        acknowledge,       // core domain
  input  logic        response_error,    // core domain, held with acknowledge
  input  logic [31:0] response_data      // core domain, held with acknowledge
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,       // first data-phase cycle, write data on the bus
    HOLD,       // the previous acknowledge has not yet fallen
    WAIT,       // request raised
    ERROR       // second cycle of an error response
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   request_raised;
  logic   selected;
  logic   misaligned;
  logic   unmapped;

  erc_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign selected = ahb_hsel && ahb_hready && ahb_htrans[1];

  // ADDRESS PHASE
  always_ff @(posedge clk) begin
    if (ahb_hreadyout && selected) begin
      request_write <= ahb_hwrite;
      request_word  <= ahb_haddr[11:2];
    end
    if (state == DATA) begin
      request_data <= ahb_hwdata;
    end
  end

  // REGISTER MAP
  // A word that the map does not name is refused in the data phase, as a
  // misaligned transfer is, and never reaches the core.
  assign unmapped = (request_word > 10'h00C) || (request_word == 10'h003);

  // DATA PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      request_raised <= 1'b0;
      misaligned     <= 1'b0;
      ahb_hreadyout  <= 1'b0;
      ahb_hresp      <= 1'b0;
    end else begin
      if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
        if (selected) begin
          state         <= DATA;
          misaligned    <= (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
          ahb_hreadyout <= 1'b0;
        end else begin
          state <= IDLE;
        end
      end else begin
        case (state)
          // Leave reset with the bus held for one cycle, so no transfer is taken while in reset
          IDLE: begin
            ahb_hreadyout <= 1'b1;
          end
          DATA: begin
            if (misaligned || unmapped) begin
              ahb_hresp <= 1'b1;
              state     <= ERROR;
            end else if (!acknowledge_sync) begin
              request_raised <= 1'b1;
              state          <= WAIT;
            end else begin
              state <= HOLD;
            end
          end
          HOLD: begin
            if (!acknowledge_sync) begin
              request_raised <= 1'b1;
              state          <= WAIT;
            end
          end
          WAIT: begin
            if (acknowledge_sync) begin
              request_raised <= 1'b0;
              if (response_error) begin
                ahb_hresp <= 1'b1;
                state     <= ERROR;
              end else begin
                ahb_hreadyout <= 1'b1;
                state         <= IDLE;
              end
            end
          end
          ERROR: begin
            ahb_hreadyout <= 1'b1;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // REQUEST
  // A master reset by the same pin stops driving the bus at its fall, two edges before rst,
  // so the request to the core is lowered from the fall and no later write data reaches it.
  assign request = request_raised && !rst_early;

  // READ DATA
  always_ff @(posedge clk) begin
    if (state == WAIT && acknowledge_sync) begin
      ahb_hrdata <= response_data;
    end
  end

endmodule
