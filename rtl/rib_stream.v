// Stream output: sends each full store buffer as one AXI4-Stream frame of 256 beats.
module rib_stream (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        flush,
  input  wire        hold,              // no frame starts

  input  wire        frame_ready,
  input  wire        frame_buffer,
  input  wire [10:0] frame_column,
  output reg         frame_release,     // pulse after the last read of the buffer

  output reg         rd_valid,
  output reg         rd_buffer,
  output reg  [1:0]  rd_layer,
  output reg  [5:0]  rd_pair,
  input  wire [63:0] rd_data,

  output reg         m_axis_tvalid,
  input  wire        m_axis_tready,
  output reg  [63:0] m_axis_tdata,
  output reg         m_axis_tlast,
  output reg  [12:0] m_axis_tuser,

  output reg         stream_idle,
  output reg         frame_done
);

  // A credit taken by a read comes back five edges later, so five credits (the output register
  // and four queue entries) keep one beat a cycle and the queue can never overflow.
  localparam [2:0] CREDITS = 3'd5;
  localparam       WORD_BITS = 78;

  reg        sending;
  reg [7:0]  next_beat;
  reg [10:0] column;
  reg [2:0]  credit;
  reg        pop_return;
  reg [1:0]  open_frames;

  reg        read_valid;
  reg [1:0]  read_layer;
  reg        read_last;
  reg [10:0] read_column;
  reg        data_valid;
  reg [1:0]  data_layer;
  reg        data_last;
  reg [10:0] data_column;

  reg [WORD_BITS-1:0] queue [0:3];
  reg [1:0]  queue_write;
  reg [1:0]  queue_read;
  reg [2:0]  queue_count;

  wire                 frame_start;
  wire                 issue;
  wire                 issue_last;
  wire                 output_pop;
  wire                 output_load;
  wire                 queue_pop;
  wire                 queue_push;
  wire [WORD_BITS-1:0] beat_word;
  wire [WORD_BITS-1:0] head_word;
  wire [WORD_BITS-1:0] next_word;
  wire                 next_valid;
  wire [1:0]           open_next;

  // FRAME START AND READ ISSUE
  // A start waits out the release pulse, because the scheduler switches its read buffer one
  // edge after it. A frame that starts in the cycle in which the core decides a flush issues no
  // read in the flush cycle, since the flush drops that read and its credit would never return.
  assign frame_start = ~sending & ~frame_release & frame_ready & ~hold;
  assign issue       = sending & ~flush & ((credit != 3'd0) | pop_return);
  assign issue_last  = issue & (next_beat == 8'd255);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending       <= 1'b0;
      next_beat     <= 8'd0;
      column        <= 11'd0;
      frame_release <= 1'b0;
      rd_valid      <= 1'b0;
      rd_buffer     <= 1'b0;
      rd_layer      <= 2'd0;
      rd_pair       <= 6'd0;
    end else if (flush) begin
      sending       <= 1'b0;
      frame_release <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      frame_release <= issue_last;
      rd_valid      <= issue;

      if (frame_start) begin
        sending   <= 1'b1;
        next_beat <= 8'd0;
        column    <= frame_column;
        rd_buffer <= frame_buffer;
      end

      if (issue) begin
        next_beat <= next_beat + 8'd1;
        rd_layer  <= next_beat[7:6];
        rd_pair   <= next_beat[5:0];
      end

      if (issue_last) begin
        sending <= 1'b0;
      end
    end
  end

  // CREDITS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= credit + {2'd0, pop_return} - {2'd0, issue};
    end
  end

  // BEAT PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_layer  <= 2'd0;
      read_last   <= 1'b0;
      read_column <= 11'd0;
      data_valid  <= 1'b0;
      data_layer  <= 2'd0;
      data_last   <= 1'b0;
      data_column <= 11'd0;
    end else begin
      read_valid  <= rd_valid;
      read_layer  <= rd_layer;
      read_last   <= (rd_layer == 2'd3) & (rd_pair == 6'd63);
      read_column <= column;
      data_valid  <= read_valid;
      data_layer  <= read_layer;
      data_last   <= read_last;
      data_column <= read_column;
    end
  end

  assign beat_word = {data_last, data_layer, data_column, rd_data};

  // OUTPUT QUEUE
  assign output_pop  = m_axis_tvalid & m_axis_tready;
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign queue_pop   = output_load & (queue_count != 3'd0);
  assign queue_push  = data_valid & ~(output_load & (queue_count == 3'd0));
  assign head_word   = queue[queue_read];
  assign next_word   = (queue_count != 3'd0) ? head_word : beat_word;
  assign next_valid  = (queue_count != 3'd0) | data_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // Every arriving beat is written into the free entry, and only the pointers depend on
  // m_axis_tready. This keeps the late ready off the enables of the queue entries.
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue[entry] <= {WORD_BITS{1'b0}};
        end else if (data_valid && queue_write == entry) begin
          queue[entry] <= beat_word;
        end
      end
    end
  endgenerate

  // OUTPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 64'd0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 13'd0;
    end else if (output_load) begin
      m_axis_tvalid <= next_valid;
      {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= next_word;
    end
  end

  // FRAME STATUS
  assign open_next = open_frames + {1'b0, frame_start} - {1'b0, frame_done};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_return  <= 1'b0;
      frame_done  <= 1'b0;
      open_frames <= 2'd0;
      stream_idle <= 1'b1;
    end else begin
      pop_return <= output_pop;
      frame_done <= output_pop & m_axis_tlast;
      if (flush) begin
        open_frames <= 2'd0;
        stream_idle <= 1'b1;
      end else begin
        open_frames <= open_next;
        stream_idle <= (open_next == 2'd0);
      end
    end
  end

endmodule
