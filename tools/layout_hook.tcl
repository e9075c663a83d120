# laypnr settings for every layout stage

# Keep the synthesized logic. Rebuilt cones and dropped inverters can leave
# a register holding its complement, which register-paired checks refuse.
set_opt_config -keep_logic 1
