# Runs extended with the candidate limit tests
+test=reset_axi => +test=reset_axi +limit=reset
+test=worst => +test=worst +limit=values +cases=build/eco/src/tests/cases
+test=workload => +test=workload +limit=write +cases=build/eco/src/tests/cases
