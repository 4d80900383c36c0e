# SEARCH LOADS THE OTHER TABLE

# The phase word is loaded from the table that the search did not read.
s/^\( *load_table <= \)issue_table;$/\1!issue_table;/
