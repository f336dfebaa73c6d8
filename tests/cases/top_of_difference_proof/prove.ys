# Rank compare proof

# Elaborate the wrapper
prep -top top_of_difference_check
flatten
opt_clean

# Prove the top bit for every input
sat -prove top_ok 1 -set-def-inputs -show-inputs -show-outputs -verify

# Prove the sum of the words for every input
sat -prove words_ok 1 -set-def-inputs -show-inputs -show-outputs -verify
