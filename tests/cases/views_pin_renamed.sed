# Abstract with a renamed tower pin
# file: tau_top.lef
# expect: tower_valid of the database is not in the abstract
s/^  PIN tower_valid$/  PIN tower_vld/
s/^  END tower_valid$/  END tower_vld/
