# Target utilization tightened below what the placed design uses
# expect: utilization

set target_utilization 0.45
