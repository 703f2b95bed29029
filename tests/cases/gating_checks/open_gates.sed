s/\.enable      (compare_matched),/.enable      (1'b1),/
s/assign hit_load = load && (read_word == 2'd0);/assign hit_load = load;/
