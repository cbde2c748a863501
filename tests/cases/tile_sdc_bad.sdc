# deliberately broken constraints for the placed-tile check: no clock, and a
# port name that matches nothing
set_input_delay 100 [get_ports feed_missing]
