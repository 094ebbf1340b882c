# Monsaraz-FSC

Field-sequential color formatter chip for LCoS microdisplays, built in IHP SG13G2.

Run the integration checks with:

    make ci

The synthesis, layout and equivalence tools are described in `tools/README.rst`.
