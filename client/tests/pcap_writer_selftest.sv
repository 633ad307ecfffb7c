`timescale 1ns / 1ps
// Two frames through pcap_writer: a 64-byte pattern at 1 us from a dynamic array, and at 2.5 s
// the frame in +frame_hex (one byte a line, +frame_length bytes) from a fixed array. Then the
// first frame again into the file +second, opened by start()
module pcap_writer_selftest;

  typedef logic [7:0] frame_t [];

  pcap_writer u_pcap ();

  logic [7:0] loaded [2048];

  initial begin
    frame_t first;
    string  hex_path;
    string  second_path;
    int     length;

    first = new[64];
    foreach (first[i]) first[i] = 8'(8'h10 + i);
    if (!$value$plusargs("frame_hex=%s", hex_path) || !$value$plusargs("frame_length=%d", length)
        || !$value$plusargs("second=%s", second_path))
      $fatal(1, "pcap_writer_selftest needs +frame_hex, +frame_length and +second");
    $readmemh(hex_path, loaded, 0, length - 1);

    #1000;
    u_pcap.write_frame(first, 64);
    #(2.5e9 - 1000);
    u_pcap.write_frame(loaded, length);
    if (!u_pcap.enabled() || u_pcap.frames != 2) $fatal(1, "pcap_writer did not take both frames");

    u_pcap.start(second_path);
    #5;
    u_pcap.write_frame(first, 60);
    $finish;
  end

endmodule
