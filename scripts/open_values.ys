# Every x of the elaborated RTL set once to 0 and once to 1, and the two copies proved equal
# at every register and output.
proc
flatten
memory
async2sync
opt_clean
design -save elaborated

setundef -zero
design -save zero

design -load elaborated
setundef -one
rename nyanza_pfb ones
design -save ones

design -load zero
design -copy-from ones -as ones ones
equiv_make nyanza_pfb ones equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
