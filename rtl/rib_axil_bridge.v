// AXI4-Lite slave that hands each access to the core register file.
module rib_axil_bridge (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output reg         s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire        s_axil_wvalid,
  output reg         s_axil_wready,
  output reg  [1:0]  s_axil_bresp,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [7:0]  s_axil_araddr,
  input  wire        s_axil_arvalid,
  output reg         s_axil_arready,
  output reg  [31:0] s_axil_rdata,
  output reg  [1:0]  s_axil_rresp,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,

  output reg         reg_request,
  output reg         reg_write,
  output reg  [7:0]  reg_address,
  output reg  [31:0] reg_write_data,
  input  wire        reg_ack,
  input  wire        reg_error,
  input  wire [31:0] reg_read_data,
  input  wire        core_ready
);

  localparam [1:0] STATE_IDLE     = 2'd0;
  localparam [1:0] STATE_ACCEPT   = 2'd1;
  localparam [1:0] STATE_REQUEST  = 2'd2;
  localparam [1:0] STATE_RESPONSE = 2'd3;

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  reg [1:0] state;
  reg       last_was_write;

  wire write_pending;
  wire read_pending;
  wire choose_write;
  wire choose_read;
  wire response_taken;

  // ACCESS SELECTION
  // A write is started only once both AW and W are valid. Reads and writes alternate when both wait.
  assign write_pending = s_axil_awvalid & s_axil_wvalid;
  assign read_pending  = s_axil_arvalid;
  assign choose_write  = write_pending & (~read_pending | ~last_was_write);
  assign choose_read   = read_pending & ~choose_write;

  assign response_taken = (s_axil_bvalid & s_axil_bready) | (s_axil_rvalid & s_axil_rready);

  // BRIDGE STATE
  // The ready signals are high for the single cycle in STATE_ACCEPT, where the valids are already known
  // to be high, so each access completes its address phase on that edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      last_was_write <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
      s_axil_rdata   <= 32'd0;
      reg_request    <= 1'b0;
      reg_write      <= 1'b0;
      reg_address    <= 8'd0;
      reg_write_data <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (core_ready && !reg_ack && (choose_write || choose_read)) begin
            s_axil_awready <= choose_write;
            s_axil_wready  <= choose_write;
            s_axil_arready <= choose_read;
            last_was_write <= choose_write;
            state          <= STATE_ACCEPT;
          end
        end

        STATE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          s_axil_arready <= 1'b0;
          reg_write      <= s_axil_awready;
          reg_address    <= s_axil_awready ? s_axil_awaddr : s_axil_araddr;
          reg_write_data <= s_axil_wdata;
          if (core_ready) begin
            reg_request <= 1'b1;
            state       <= STATE_REQUEST;
          end else begin
            s_axil_bvalid <= s_axil_awready;
            s_axil_bresp  <= RESP_SLVERR;
            s_axil_rvalid <= s_axil_arready;
            s_axil_rresp  <= RESP_SLVERR;
            s_axil_rdata  <= 32'd0;
            state         <= STATE_RESPONSE;
          end
        end

        // A core reset during the request clears the acknowledge, so the access ends with SLVERR.
        STATE_REQUEST: begin
          if (!core_ready || reg_ack) begin
            reg_request   <= 1'b0;
            s_axil_bvalid <= reg_write;
            s_axil_bresp  <= (core_ready && !reg_error) ? RESP_OKAY : RESP_SLVERR;
            s_axil_rvalid <= ~reg_write;
            s_axil_rresp  <= (core_ready && !reg_error) ? RESP_OKAY : RESP_SLVERR;
            s_axil_rdata  <= core_ready ? reg_read_data : 32'd0;
            state         <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE: begin
          if (response_taken) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state         <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // READ DATA CHECK
  // The read data is timed as a multicycle path from the core with no hold check, so it must not
  // change in the axil_clk cycle before the bridge takes it, nor at that edge. The second check
  // looks one edge later and skips a core reset, which clears the data through its own path. The
  // copies serve only the assertions, and synthesis, which ignores assertions, removes them.
  reg [31:0] read_data_before;
  reg        read_data_taken;

  always @(posedge clk) begin
    read_data_before <= reg_read_data;
    read_data_taken  <= (state == STATE_REQUEST) && core_ready && reg_ack;
  end

  always @(posedge clk) begin
    if (state == STATE_REQUEST && core_ready && reg_ack) begin
      read_data_held: assert (!rst_n || reg_read_data == read_data_before);
    end
    if (read_data_taken && core_ready) begin
      read_data_kept: assert (!rst_n || reg_read_data == read_data_before);
    end
  end

endmodule
