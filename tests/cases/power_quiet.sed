# Bad case of the power check: a window in which nothing toggles
s/(TC [0-9]*)/(TC 0)/g
