module power_dump;
  string file;

  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, gme_top_tb);
    end
  end
endmodule

bind gme_top_tb power_dump power_dump ();
