# The frame-store request head loses its reset
/^      out_head_valid <= 1'b0;$/d
