# Crosstalk repair off, kept in the database for the later steps
set_signoff_parts -noise_cures 0
