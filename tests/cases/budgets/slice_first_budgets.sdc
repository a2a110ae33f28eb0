set input_budgets {
    rst        {rst_n}                       564.6
    enable     {enable}                      564.6
    word       {word_*}                      564.6
    tmpl       {tmpl_*}                      564.6
    rd         {rd_req rd_addr}              564.6
    scan       {scan_*}                      564.6
}
set output_budgets {
    cand       {cand_*}                      564.6
    rd         {rd_data rd_lost_*}           564.6
    scan       {scan_out}                    564.6
}
