# Supply pins of every cell on the supply nets, also of the cells that the
# scan swap, the tree and the repairs added after the grid was built

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
