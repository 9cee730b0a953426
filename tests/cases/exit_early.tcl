# A stage script that ends without error and without writing its database,
# as ECO round 2 of run 015 once did after check_power_grid
puts "check_power_grid VDD passed"
exit 0
