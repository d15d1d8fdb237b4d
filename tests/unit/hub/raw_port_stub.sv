// stand-in for the raw port of one fex_group, with the group's timing:
// sample t is in the ring from the edge that ends cycle t + 2, word i of a
// request taken in cycle q is read in cycle q + 1 + i and leaves in q + 4 + i
module raw_port_stub
  import noatak_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [TIME_BITS-1:0] now,
  input  logic req_valid,
  input  logic req_ring,
  input  logic [TIME_BITS-1:0] req_time,
  input  logic [4:0] req_len,
  output logic req_ready,
  output logic word_valid,
  output logic [29:0] word_data,
  output logic word_ok,
  output logic word_last
);

  function automatic logic [11:0] sample(int channel, logic [TIME_BITS-1:0] sample_time);
    return 12'(channel * 341 + int'(sample_time) * 7 + int'(sample_time >> 5));
  endfunction

  function automatic logic [2:0] flags(int channel, logic [TIME_BITS-1:0] sample_time);
    return 3'(channel + int'(sample_time >> 2));
  endfunction

  // a read in cycle r takes sample t when t + 3 <= r <= t + 256
  function automatic logic readable(logic [TIME_BITS-1:0] read_time, logic [TIME_BITS-1:0] sample_time);
    logic [TIME_BITS-1:0] age;
    age = read_time - sample_time;
    return age >= 16'd3 && age <= 16'd256;
  endfunction

  logic issuing;
  logic [4:0] index;
  logic [4:0] length;
  logic ring;
  logic [TIME_BITS-1:0] first_time;
  logic read_valid;
  logic read_ok;
  logic read_last;
  logic failed;
  logic data_valid;
  logic data_ok;
  logic data_last;
  logic [29:0] data_word;
  logic read_ring;
  logic [TIME_BITS-1:0] read_time;
  int even_channel;

  // ring buffer r = GROUP x RINGS + ring holds channels 2r and 2r + 1
  assign even_channel = 2 * (GROUP * RINGS + (RINGS > 1 && read_ring ? 1 : 0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b1;
      issuing <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      word_valid <= 1'b0;
      word_ok <= 1'b0;
      word_last <= 1'b0;
      index <= '0;
      failed <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        req_ready <= 1'b0;
        issuing <= 1'b1;
        index <= '0;
        length <= req_len;
        ring <= req_ring;
        first_time <= req_time;
        failed <= 1'b0;
      end

      read_valid <= issuing;
      if (issuing) begin
        read_time <= first_time + TIME_BITS'(index);
        read_ok <= !failed && readable(now, first_time + TIME_BITS'(index));
        failed <= failed || !readable(now, first_time + TIME_BITS'(index));
        read_last <= index == length - 1'b1;
        read_ring <= ring;
        index <= index + 1'b1;
        if (index == length - 1'b1) begin
          issuing <= 1'b0;
          req_ready <= 1'b1;
        end
      end

      data_valid <= read_valid;
      data_ok <= read_valid && read_ok;
      data_last <= read_valid && read_last;
      data_word <= {flags(even_channel, read_time), sample(even_channel, read_time),
                    flags(even_channel + 1, read_time), sample(even_channel + 1, read_time)};

      word_valid <= data_valid;
      word_ok <= data_ok;
      word_last <= data_last;
      word_data <= data_word;
    end
  end

endmodule
