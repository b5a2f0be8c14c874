// SPI mode 0 slave that turns each frame into one held request into clk.
module hs_spi (
  input  logic        spi_sclk,          // through its clock mux
  input  logic        rst_n,             // pad reset, not synchronized
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        spi_request,       // toggle, held
  output logic        spi_write,
  output logic [15:0] spi_address,
  output logic [31:0] spi_wdata,
  input  logic        reg_ack,           // toggle from clk
  input  logic [31:0] reg_rdata,
  output logic        spi_error,         // toggle for an ignored frame or a late read
  input  logic        error_ack          // toggle from clk, follows spi_error
);

  localparam logic [6:0] EDGE_COMMAND_END = 7'd7;    // edge counts before the rising edge that uses them
  localparam logic [6:0] EDGE_ADDRESS_END = 7'd23;
  localparam logic [6:0] EDGE_READ_DATA   = 7'd31;
  localparam logic [6:0] EDGE_WRITE_END   = 7'd55;

  logic        frame_clear_n;
  logic [6:0]  edge_count_q;
  logic        read_frame_q;
  logic        ignored_q;
  logic [30:0] shift_q;
  logic [31:0] transmit_q;
  logic        miso_q;
  logic        ack_sclk;
  logic        error_ack_sclk;
  logic        error_idle;
  logic        error_raise;
  logic        request_open;
  logic        request_done;
  logic        at_command_end;
  logic        at_address_end;
  logic        at_read_data;
  logic        at_write_end;
  logic        raise_read;
  logic        raise_write;
  logic        read_late;

  // FRAME CLEAR
  // Frame logic is held clear between frames and released by CS_n falling while SCLK is low (a recovery check).
  // Test mode drops the CS_n term, so scan controls these flops through rst_n alone.
  assign frame_clear_n = rst_n & (~spi_cs_n | test_mode);

  // ACKNOWLEDGE SYNCHRONIZER
  // It only advances on SCLK edges, so the previous frame's acknowledge is judged at edge 8 of the next frame.
  hs_sync u_sync_ack (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack_sclk)
  );

  assign request_open = spi_request != ack_sclk;
  assign request_done = ~request_open;

  // ERROR ACKNOWLEDGE
  // An error toggles only once clk has taken in the previous one, because two toggles while clk is stopped
  // would cancel out. An error in between merges with the one in flight, which sets the same status and cause.
  hs_sync u_sync_error_ack (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (error_ack),
    .q     (error_ack_sclk)
  );

  assign error_idle = spi_error == error_ack_sclk;

  // FRAME DECODE
  assign at_command_end = edge_count_q == EDGE_COMMAND_END;
  assign at_address_end = edge_count_q == EDGE_ADDRESS_END;
  assign at_read_data   = edge_count_q == EDGE_READ_DATA;
  assign at_write_end   = edge_count_q == EDGE_WRITE_END;

  assign raise_read  = at_address_end & read_frame_q & ~ignored_q;
  assign raise_write = at_write_end & ~read_frame_q & ~ignored_q;
  assign read_late   = at_read_data & read_frame_q & ~ignored_q & request_open;
  assign error_raise = ((at_command_end & request_open) | read_late) & error_idle;

  // FRAME LOGIC
  always_ff @(posedge spi_sclk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      edge_count_q <= 7'd0;
      read_frame_q <= 1'b0;
      ignored_q    <= 1'b0;
      shift_q      <= 31'd0;
    end else begin
      if (edge_count_q != 7'h7F) begin
        edge_count_q <= edge_count_q + 7'd1;
      end
      if (edge_count_q == 7'd0) begin
        read_frame_q <= spi_mosi;
      end
      if (at_command_end) begin
        ignored_q <= request_open;
      end
      shift_q <= {shift_q[29:0], spi_mosi};
    end
  end

  // READ DATA
  // Data is taken only once the synchronized acknowledge shows the request done, so reg_rdata is settled.
  always_ff @(posedge spi_sclk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      transmit_q <= 32'd0;
    end else if (at_read_data) begin
      transmit_q <= (read_frame_q && !ignored_q && request_done) ? reg_rdata : 32'd0;
    end else begin
      transmit_q <= {transmit_q[30:0], 1'b0};
    end
  end

  // The only flop on the falling edge, launching MISO half a period ahead of the host's sample.
  always_ff @(negedge spi_sclk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= transmit_q[31];
    end
  end

  assign spi_miso = miso_q;

  // HANDSHAKE
  // Cleared by rst_n alone, which rises only while CS_n is high and SCLK is stopped.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      spi_request <= 1'b0;
      spi_error   <= 1'b0;
    end else begin
      if (raise_read || raise_write) begin
        spi_request <= ~spi_request;
      end
      if (error_raise) begin
        spi_error <= ~spi_error;
      end
    end
  end

  // COMMAND
  // No reset: the clk side takes these only after a new request, and a clear by rst_n while it samples them
  // could hand it a mix of the frame's address and zeros.
  always_ff @(posedge spi_sclk) begin
    if (at_address_end && !ignored_q) begin
      spi_address <= {shift_q[14:0], spi_mosi};
    end
    if (raise_read) begin
      spi_write <= 1'b0;
    end
    if (raise_write) begin
      spi_write <= 1'b1;
      spi_wdata <= {shift_q, spi_mosi};
    end
  end

endmodule
