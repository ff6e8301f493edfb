0,/^ROW ROW_1_2 /s/^\(ROW ROW_1_2 asap7sc7p5t 2089\)8 /\19 /
