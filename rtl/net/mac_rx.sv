// Receive MAC: preamble strip, FCS check and the crossing to clk125
//
// Bytes enter the FIFO from the SFD on, the first byte of each frame marked
// and the last (the final FCS byte) carrying the frame's status. Data bytes stop short
// of a full FIFO, so the closing byte of a frame that has started always finds
// room and a frame cut by an overflow still ends, marked as such. A frame that
// meets a full FIFO from its first byte has only its closing entry, and when
// the FIFO refuses that too, the frame is counted and written out later as a
// one-entry overflow frame.
module mac_rx
  import net_pkg::*;
#(
  parameter int DEPTH_LOG2 = 11
) (
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [7:0] gmii_rxd,
  input  logic       gmii_rx_dv,
  input  logic       gmii_rx_er,

  input  logic       clk125,
  input  logic       clk125_rst,
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,
  output logic       rx_first,
  output logic       rx_last,
  output logic [1:0] rx_status
);

  typedef enum logic [1:0] {WAIT_IDLE, IDLE, PREAMBLE, FRAME} state_t;

  state_t      state;
  logic [7:0]  data;
  logic        data_valid, data_error;
  logic [7:0]  held;
  logic        have_held;
  logic [31:0] crc;
  logic        frame_error;
  logic        overflow;
  logic        started;
  logic        send_refused;

  logic        fifo_valid;
  logic        fifo_ready;
  logic [11:0] fifo_data;
  logic [DEPTH_LOG2:0] fifo_level;
  logic        room;

  // Bytes pass three registers, two more than timing needs, so that a frame
  // whose preamble starts as clk125_rst ends is not cut. The FIFO takes its
  // first byte 13 to 14 rx_clk clocks after the root reset is released (reset
  // copy, the read side's reset tail, the synchronizer and the room register),
  // a clock later when the synchronizer resolves late. A frame's first data
  // byte now reaches the write 14 clocks after its preamble, where it took 12.
  logic [9:0] line [3];

  always_ff @(posedge rx_clk) begin
    line[0] <= {gmii_rx_er, gmii_rx_dv, gmii_rxd};
    line[1] <= line[0];
    line[2] <= line[1];
  end

  assign {data_error, data_valid, data} = line[2];

  // The level is registered and then compared, so it is two clocks old and
  // misses up to three writes; data stops five entries short of full, which
  // leaves one for the closing byte.
  logic [DEPTH_LOG2:0] level;

  always_ff @(posedge rx_clk) begin
    level <= fifo_level;
    room  <= fifo_ready && level < (DEPTH_LOG2+1)'((1 << DEPTH_LOG2) - 4);
  end

  // Only the state takes rx_rst. A write still raised in the first clock of
  // the reset is refused by the FIFO, whose write side is in reset too, and
  // every frame passes IDLE, which clears the rest.
  always_ff @(posedge rx_clk) begin
    fifo_valid <= 1'b0;
    case (state)
      WAIT_IDLE: if (!data_valid) state <= IDLE;

      IDLE, PREAMBLE: begin
        crc         <= '1;
        have_held   <= 1'b0;
        frame_error <= 1'b0;
        overflow    <= 1'b0;
        started     <= 1'b0;
        if (!data_valid)            state <= IDLE;
        else if (data == 8'hD5)     state <= FRAME;
        else if (data == 8'h55)     state <= PREAMBLE;
        else                        state <= WAIT_IDLE;
      end

      FRAME:
        if (data_valid) begin
          crc         <= crc32_byte(crc, data);
          held        <= data;
          have_held   <= 1'b1;
          frame_error <= frame_error || data_error;
          if (have_held) begin
            if (room && !overflow) begin
              fifo_valid <= 1'b1;
              fifo_data  <= {!started, 1'b0, RX_GOOD, held};
              started    <= 1'b1;
            end else begin
              overflow <= 1'b1;
            end
          end
        end else begin
          state <= IDLE;
          if (have_held) begin
            fifo_valid <= 1'b1;
            fifo_data  <= {!started, 1'b1,
                           overflow ? RX_OVERFLOW :
                           (frame_error || crc != CRC_RESIDUE) ? RX_BAD_FCS : RX_GOOD,
                           held};
          end
        end

      default: state <= WAIT_IDLE;
    endcase

    if (send_refused) begin
      fifo_valid <= 1'b1;
      fifo_data  <= {1'b1, 1'b1, RX_OVERFLOW, 8'h00};
    end

    if (rx_rst) state <= WAIT_IDLE;
  end

  // Refused overflow entries
  // The refusal and the closed FIFO are registered first, which keeps the
  // FIFO's level arithmetic off the counter's path. A FIFO that refuses while
  // not full is closed by a reset, and the frames counted so far are lost
  // with it. The count stops at 4,095 (about 2.8 ms of back-to-back short
  // frames against a full FIFO) instead of wrapping, so a longer overload
  // loses only the frames beyond it from RX_OVERFLOW.
  logic [11:0] refused;
  logic        refused_last, fifo_closed;
  logic        refused_full;

  always_ff @(posedge rx_clk) begin
    refused_last <= fifo_valid && !fifo_ready && fifo_data[10];
    fifo_closed  <= !fifo_ready && !fifo_level[DEPTH_LOG2];
  end

  assign send_refused = state != FRAME && refused != '0 && room;
  assign refused_full = refused == '1;

  always_ff @(posedge rx_clk) begin
    if (rx_rst || fifo_closed)                               refused <= '0;
    else if (refused_last && !send_refused && !refused_full) refused <= refused + 1'b1;
    else if (send_refused && !refused_last)                  refused <= refused - 1'b1;
  end

  async_fifo #(.WIDTH(12), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst),
    .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data), .wr_level(fifo_level),
    .rd_clk(clk125), .rd_rst(clk125_rst),
    .rd_valid(rx_valid), .rd_ready(rx_ready), .rd_data({rx_first, rx_last, rx_status, rx_data})
  );

endmodule
