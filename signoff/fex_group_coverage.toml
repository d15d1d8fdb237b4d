# coverage exclusions, each with the reason it holds
