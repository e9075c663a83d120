# Bad input: the count taken as every open entry, the waiting one included
s/assign count_open = u_close.order_count_q == open_count - COUNT_W'(waiting);/assign count_open = u_close.order_count_q == open_count;/
