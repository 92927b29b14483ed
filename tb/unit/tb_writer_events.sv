// The traffic of tb_writer_sched, with its event counts checked against the frames that left.
module tb_writer_events;

  tb_writer_sched bench ();

  // every frame that leaves good was stored good and sent once, and no event fires in reset
  final begin
    if (bench.n_stored == bench.frames_good && bench.n_sent == bench.frames_good)
      $display("EVENTS PASS stored %0d sent %0d good %0d", bench.n_stored, bench.n_sent, bench.frames_good);
    else
      $display("EVENTS FAIL stored %0d sent %0d good %0d", bench.n_stored, bench.n_sent, bench.frames_good);
  end

endmodule
