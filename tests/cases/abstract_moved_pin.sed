# The grade's link_credit pin moved one track south
# expect: pin link_credit
/^  PIN link_credit$/,/^  END link_credit$/s/RECT  2505.36 971.36 2506.08 971.56/RECT  2505.36 970.94 2506.08 971.14/
