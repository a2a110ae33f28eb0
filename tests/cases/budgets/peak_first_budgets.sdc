set input_budgets {
    rst        {rst_n}                       564.6
    enable     {enable}                      564.6
    frame      {frame_words frame_start}     564.6
    holdoff    {holdoff_words}               564.6
    threshold  {threshold}                   564.6
    tmpl       {tmpl_*}                      564.6
    cand       {cand_*}                      564.6
    hist       {hist_*}                      564.6
    scan       {scan_*}                      564.6
}
set output_budgets {
    rd         {rd_req rd_addr}              564.6
    seed       {seed_*}                      564.6
    frame      {frame_skipped}               564.6
    scan       {scan_out}                    564.6
}
