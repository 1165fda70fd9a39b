# Fold ECO of release 1.3

Release 1.3 is release 1.2's database with the line search's fold register changed in the metal and
via layers alone. These are its scripts, patch and sign-off configuration, kept as they ran. They run
at commit `f8adc97`, where they sit at the same paths without the `eco/release-1.3/` prefix
(`git checkout f8adc97; make signoff`). Release 2.0 carries the fold in its RTL, so neither the build
nor CI reads them.
