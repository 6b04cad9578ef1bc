# A boundary table without the transition at u_bank1's clock pin buffer, so that its clock origin cannot be found.
/^transition\tu_bank1\t/d
